# ===========================================================================
# place.tcl -- timing-driven placement, scan stitch and repair
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage grid
file mkdir $build_dir/place

# Flops without a reset have their reset pin on a tie cell, and each such pin
# gets a tie cell of its own beside it, as do the SRAMs' constant pins.
foreach tie $tie_cells {
    repair_tie_fanout -separation 0 $tie
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The chains follow the placement, so they are stitched after a first pass
# and the placer then settles the scan wires.
source [file join [file dirname [info script]] scan_stitch.tcl]
write_def $build_dir/place/stitched.def

global_placement -timing_driven -incremental -density $place_density

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en and test_mode are constant in the mode, and repair would leave
# their nets unbuffered, though they reach every flop. Their case analysis
# is lifted for the repair and restored with the constraints after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $sdc_file

detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Save and report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
save_stage place
report_stage place
report_congestion place
