# ===========================================================================
# pdn.tcl -- power grid over the L, with SRAM straps
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# The SRAM array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, fed from the chip's
# TopMetal2. The notch's obstructions keep the grid out of it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $strap_m5_width  -pitch $strap_m5_pitch  -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so horizontal Metal5 straps
# cross every VDD!, VDDARRAY! and VSS! pin, including the short VDD! pins
# along the pin edge.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks and save
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
report_stage grid
