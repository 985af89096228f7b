# ===========================================================================
# finish.tcl -- fill, final database, parasitics and timing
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

# Extraction drops the router's patches, so the layout is written first.
save_stage final
write_verilog -remove_cells $fill_cells $final/$design.netlist.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/$design.power.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's rules hold one extraction model, so both corners' files come
# from the same extraction.
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
    write_spef $final/$design.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $final/$design.$corner.spef
}

# ---------------------------------------------------------------------------
# Timing by corner
# ---------------------------------------------------------------------------

report_stage final
report_corners $reports/func

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------

# This session holds the functional mode; final_mode.tcl writes the others
# in sessions of their own.
write_sdc -map_hpins $final/$design.func.sdc
