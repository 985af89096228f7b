# ===========================================================================
# eco.tcl -- last repairs on the routed, filled database
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners final
load_clocked_constraints
foreach corner $corners {
    read_spef -corner $corner $build_dir/final/$design.$corner.spef
}

set eco     $build_dir/eco
set reports $eco/reports
file mkdir $reports
report_corners $reports/before

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Fill would block every new cell, so it comes out first and goes back in
# once the wires are whole again.
remove_fillers

# Hand edits, if any, come from a script named by ECO_EDITS: insert_buffer
# or sizing commands on named pins and cells, each set_dont_touch after.
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
}

# ---------------------------------------------------------------------------
# Repair and route
# ---------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the touched nets again and
# keeps the round only if it gains.
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Save and report
# ---------------------------------------------------------------------------

save_stage eco
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
    write_spef $eco/$design.$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $eco/$design.$corner.spef
}
report_corners $reports/after
