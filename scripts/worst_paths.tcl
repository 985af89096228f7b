# ===========================================================================
# worst_paths.tcl -- worst paths by group, one mode and corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner $::env(PATHS_CORNER)
set mode   [lindex [split [file tail $sdc_file] .] 1]
set target $build_dir/final/paths/$mode
file mkdir $target

# One corner a session, from its own parasitics
open_corners final [list $corner]
load_clocked_constraints
read_spef $build_dir/final/$design.$corner.spef

# Setup by path group at the slow corner, hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set summary [open $target/$check.$corner.txt w]
puts $summary [format "%-14s %8s  %-48s %s" group slack_ns startpoint endpoint]
foreach group {bank_to_tap clk reg_clk asynchronous {path delay}} {
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        puts $summary [format "%-14s %8.3f  %-48s %s" [string map {" " _} $group] [get_property $end slack] \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $summary

report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $target/$check.$corner.rpt
