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

# Setup and hold by path group at this corner
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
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

    # The worst of each bank_to_tap leg, since the group's five can all be
    # direct ones
    foreach {leg from to} {
        leg_direct     capture*/CLK     tap_reg*/D
        leg_window_in  capture*/CLK     window_word*/D
        leg_window_out window_word*/CLK tap_reg*/D
    } {
        set ends [find_timing_paths -path_delay $delay -path_group bank_to_tap \
                      -from [get_pins u_tap_network.$from] -to [get_pins u_tap_network.$to] \
                      -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { error "no bank_to_tap path from $from to $to" }
        set end [lindex $ends 0]
        puts $summary [format "%-14s %8.3f  %-48s %s" $leg [get_property $end slack] \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    # SRAM read into the capture registers (F4), in the clk group
    set ends [find_timing_paths -path_delay $delay -to [get_pins u_tap_network.capture*/D] \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no timed path ends at a capture register" }
    set end [lindex $ends 0]
    puts $summary [format "%-14s %8.3f  %-48s %s" capture_f4 [get_property $end slack] \
                       [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]

    # The self-test's drive of the SRAMs' BIST pins, which no group of its
    # own holds. In shift and capture test_mode holds both enables low,
    # which leaves the macro's checks on these pins without a path.
    set bist_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell"] -filter "name =~ A_BIST_*"]
    if {![llength $bist_pins]} { error "no BIST pin of $sram_cell found" }
    set ends [find_timing_paths -path_delay $delay -to $bist_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        if {$mode eq "func"} { error "no timed path ends at a BIST pin" }
        puts $summary [format "%-14s %8s  %s" bist_pins - "no timed path: test_mode disables the BIST port"]
    }
    foreach end $ends {
        puts $summary [format "%-14s %8.3f  %-48s %s" bist_pins [get_property $end slack] \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $summary

    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $target/$check.$corner.rpt
}
