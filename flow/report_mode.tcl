# ===========================================================================
# report_mode.tcl -- timing of a placed stage in another mode
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
set mode  [lindex [split [file tail $sdc_file] .] 1]

open_stage $stage
estimate_parasitics -placement
report_stage $stage $mode
