# ===========================================================================
# bank_to_tap_check.tcl -- read-data legs in the bank_to_tap group
# ===========================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner $::env(PATHS_CORNER)
set mode   [lindex [split [file tail $sdc_file] .] 1]
set target $build_dir/final/paths/$mode
if {[info exists ::env(PATHS_DIR)]} { set target $::env(PATHS_DIR) }
file mkdir $target

# One corner a session, from its own parasitics
open_corners final [list $corner]
load_clocked_constraints
read_spef $build_dir/final/$design.$corner.spef

set failures 0
proc fail {message} {
    puts "CHECK FAIL: $message"
    incr ::failures
}

# Register pins of the read data
set pins [dict create \
    capture/CLK     [get_pins -quiet u_tap_network.capture*/CLK] \
    window_word/CLK [get_pins -quiet u_tap_network.window_word*/CLK] \
    window_word/D   [get_pins -quiet u_tap_network.window_word*/D] \
    tap_reg/D       [get_pins -quiet u_tap_network.tap_reg*/D]]
dict for {name list} $pins {
    puts [format "PINS %-16s %4d" $name [llength $list]]
    if {![llength $list]} { fail "no pin matches u_tap_network.$name" }
}
if {$failures} { exit 1 }

# Each leg's endpoints are counted over every group and in bank_to_tap
# alone. The two counts are equal only if the group holds the whole leg.
set legs {
    capture/CLK     tap_reg/D
    capture/CLK     window_word/D
    window_word/CLK tap_reg/D
}
set report [open $target/bank_to_tap.$corner.rpt w]
puts $report "# bank_to_tap by leg, $mode mode, $corner corner, setup"
puts $report [format "%-34s %9s %9s %9s" leg endpoints in_group worst_ns]
set details {}
foreach {from to} $legs {
    set leg "$from -> $to"
    set every [find_timing_paths -path_delay max -from [dict get $pins $from] -to [dict get $pins $to] \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set grouped [find_timing_paths -path_delay max -path_group bank_to_tap \
                     -from [dict get $pins $from] -to [dict get $pins $to] \
                     -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach end $grouped {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set worst_text -
    if {$worst ne ""} { set worst_text [format %.3f $worst] }
    puts $report [format "%-34s %9d %9d %9s" $leg [llength $every] [llength $grouped] $worst_text]
    puts [format "LEG %-7s %-5s %-34s %5d of %5d endpoints in bank_to_tap, worst %s ns" \
              $mode $corner $leg [llength $grouped] [llength $every] $worst_text]
    if {![llength $every]} {
        fail "no timed path $leg"
    } elseif {[llength $grouped] != [llength $every]} {
        fail "$leg: [llength $grouped] of [llength $every] endpoints in bank_to_tap"
    }
    if {[llength $grouped]} { lappend details $from $to }
}

close $report

# The worst path of each leg in full
foreach {from to} $details {
    set channel [open $target/bank_to_tap.$corner.rpt a]
    puts $channel "\n# $from -> $to"
    close $channel
    report_checks -path_delay max -path_group bank_to_tap \
        -from [dict get $pins $from] -to [dict get $pins $to] \
        -fields {slew cap fanout} -digits 3 >> $target/bank_to_tap.$corner.rpt
}

if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS: bank_to_tap holds every leg, $mode $corner"
