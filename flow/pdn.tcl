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
# The rail stacks are kept narrow: a stack as wide as the strap would take
# about ten Metal2 and ten Metal4 tracks beside it at every row.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns \
    -min_width_layers {Metal2 Metal3 Metal4}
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

# ---------------------------------------------------------------------------
# Channels along the SRAMs
# ---------------------------------------------------------------------------

# Wires from the street turn north or south along the SRAMs' vertical edges,
# where a TopMetal1 strap's via stack down to every rail would take the Metal2
# to Metal4 tracks of its column. Obstructions on those layers keep pdngen
# from dropping stacks in a band beside each such edge; the rails there are
# fed from the straps outside the band, and the obstructions go once the
# grid is built.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set band  [expr {round($via_free_band * $dbu)}]
set stack_layers {}
foreach name {Metal2 Metal3 Metal4} { lappend stack_layers [$tech findLayer $name] }

set band_obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    set low_y  [expr {[$box yMin] - $band}]
    set high_y [expr {[$box yMax] + $band}]
    foreach {x0 x1} [list [expr {[$box xMin] - $band}] [$box xMin] [$box xMax] [expr {[$box xMax] + $band}]] {
        foreach layer $stack_layers {
            lappend band_obstructions [odb::dbObstruction_create $block $layer $x0 $low_y $x1 $high_y]
        }
    }
}
puts "via-free bands: [expr {[llength $band_obstructions] / [llength $stack_layers]}] beside six SRAMs"

pdngen

foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# ---------------------------------------------------------------------------
# Checks and save
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
report_stage grid
