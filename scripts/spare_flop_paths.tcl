# ===========================================================================
# spare_flop_paths.tcl -- used spare flops to their next scan input
# ===========================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner $::env(PATHS_CORNER)
set mode   [lindex [split [file tail $sdc_file] .] 1]
set target $build_dir/final/paths/$mode
file mkdir $target

open_corners final [list $corner]
load_clocked_constraints
read_spef $build_dir/final/$design.$corner.spef

# Used flops from the ECO's list
set flops {}
set channel [open $::env(USED_SPARES) r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || ![string match *_flop_* [lindex $line 0]]} continue
    lappend flops [lindex $line 0] [lindex $line 1]
}
close $channel
if {![llength $flops]} { error "no used spare flop listed in $::env(USED_SPARES)" }

# Worst hold and setup from each flop's clock pin to the scan input that its
# output feeds, and to its functional loads
set summary [open $target/spare_flops.$corner.txt w]
puts $summary [format "%-22s %-8s %-5s %8s  %s" flop function check slack_ns endpoint]
foreach {flop function} $flops {
    set scan_inputs [get_pins -of_objects [get_nets -of_objects [get_pins $flop/Q]] -filter "direction == input && name == SCD"]
    if {[llength $scan_inputs] != 1} { error "$flop/Q reaches [llength $scan_inputs] scan inputs" }
    foreach delay {min max} {
        set check [expr {$delay eq "min" ? "hold" : "setup"}]
        set ends [find_timing_paths -path_delay $delay -from [get_pins $flop/CLK] -to $scan_inputs]
        if {![llength $ends]} {
            puts $summary [format "%-22s %-8s %-5s %8s  %s" $flop $function $check - "[get_full_name $scan_inputs] (no timed path in $mode)"]
        }
        foreach end $ends {
            puts $summary [format "%-22s %-8s %-5s %8.3f  %s" $flop $function $check [get_property $end slack] \
                               [get_full_name [get_property $end endpoint]]]
        }
        set ends [find_timing_paths -path_delay $delay -from [get_pins $flop/CLK] -group_path_count 1 -sort_by_slack]
        foreach end $ends {
            puts $summary [format "%-22s %-8s %-5s %8.3f  %s (worst from the flop)" $flop $function $check \
                               [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }
    }
}
close $summary
