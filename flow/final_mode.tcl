# ===========================================================================
# final_mode.tcl -- final timing and constraints of one mode
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

set mode [lindex [split [file tail $sdc_file] .] 1]

# Each corner is timed on its own scaled parasitics (parasitics.tcl).
open_corners final
load_clocked_constraints
foreach corner $corners {
    read_spef -corner $corner $build_dir/final/$design.$corner.spef
}

if {$mode eq "func"} {
    report_stage final
}
report_corners $build_dir/final/reports/$mode
write_sdc -map_hpins $build_dir/final/$design.$mode.sdc
