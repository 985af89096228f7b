# ===========================================================================
# finish.tcl -- fill, final database and netlists
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners route
load_clocked_constraints

set final   $build_dir/final
set reports $final/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# The layout is saved ahead of extraction, which drops the router's patches.
# Parasitics and timing follow in sessions of their own.
save_stage final
write_verilog -remove_cells $fill_cells $final/$design.netlist.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/$design.power.v
