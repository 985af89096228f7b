# ===========================================================================
# exception_endpoints.tcl -- endpoints covered by each timing exception
# ===========================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set_thread_count 2

set mode   [lindex [split [file tail $sdc_file] .] 1]
set output [expr {[info exists ::env(EXCEPTIONS_FILE)] ? $::env(EXCEPTIONS_FILE) : "$build_dir/exceptions/$mode.txt"}]
file mkdir [file dirname $output]

# ---------------------------------------------------------------------------
# Recording
# ---------------------------------------------------------------------------

# Every exception command is recorded with its source line and evaluated
# arguments as the constraints are read, and then passed on unchanged.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set mode_commands      {set_case_analysis set_disable_timing}
set recorded {}

foreach command [concat $exception_commands $mode_commands] {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set place [file tail $::sdc_file]
        if {[dict exists $frame file]} {
            set place [file tail [dict get $frame file]]:[dict get $frame line]
        }
        lappend ::recorded [list COMMAND $place [dict get $frame cmd] $args]
        uplevel 1 [list ::recorded_COMMAND {*}$args]
    }]
}

open_corners final slow
load_clocked_constraints

# ---------------------------------------------------------------------------
# Path search
# ---------------------------------------------------------------------------

# Path options of an exception, and the checks (max, min) that it sets
proc path_keys {command arguments} {
    set keys   {}
    set delays {max min}
    set value_keys {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $value_keys} {
            incr index
            lappend keys $word [lindex $arguments $index]
        } elseif {$word eq "-setup"} {
            set delays max
        } elseif {$word eq "-hold"} {
            set delays min
        } elseif {$word eq "-comment"} {
            incr index
        }
    }
    if {$command eq "set_max_delay"} { set delays max }
    if {$command eq "set_min_delay"} { set delays min }
    if {$command eq "set_multicycle_path" && "-hold" ni $arguments} { set delays max }
    list $keys $delays
}

proc endpoints_of {keys delays} {
    set found {}
    foreach delay $delays {
        foreach end [find_timing_paths {*}$keys -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            dict set found [get_full_name [get_property $end endpoint]] 1
        }
    }
    dict keys $found
}

# Register bus and pin of an endpoint, with the cell type of unnamed cells
proc bus_of {endpoint} {
    set cut [string last / $endpoint]
    if {$cut < 0} {
        set name $endpoint
        set pin  port
    } else {
        set name [lindex [split [string range $endpoint 0 [expr {$cut - 1}]] {$}] 0]
        set pin  [string range $endpoint [expr {$cut + 1}] end]
    }
    if {[string match _* $name]} {
        set cell [get_cells [string range $endpoint 0 [expr {$cut - 1}]]]
        return [list "_*_ ([get_property $cell ref_name])" $pin]
    }
    list [regsub -all {\[[0-9]+\]} $name {[*]}] $pin
}

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------

set report [open $output w]
puts $report "Exceptions of mode $mode ($sdc_file) on $build_dir/final/$design.odb"

set number   0
set total    0
set distinct {}
set failures 0

foreach entry $recorded {
    lassign $entry command place text arguments
    if {$command ni $exception_commands} continue
    incr number
    puts $report ""
    puts $report [format "%-2d %s" $number [regsub -all {\s+} $text " "]]
    puts $report [format "   %-10s %s" source $place]

    # Clock groups take away every path between their groups, so the groups
    # are lifted for the search and set again after it.
    if {$command eq "set_clock_groups"} {
        set groups {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            if {[lindex $arguments $index] eq "-group"} {
                incr index
                lappend groups [lindex $arguments $index]
            }
        }
        unset_clock_groups -all -asynchronous
        unset_clock_groups -all -logically_exclusive
        unset_clock_groups -all -physically_exclusive
        set endpoints {}
        foreach from $groups {
            foreach to $groups {
                if {$from eq $to} continue
                lappend endpoints {*}[endpoints_of [list -from $from -to $to] {max min}]
            }
        }
        set endpoints [lsort -unique $endpoints]
        foreach other $recorded {
            if {[lindex $other 0] eq "set_clock_groups"} { recorded_set_clock_groups {*}[lindex $other 3] }
        }
        set delays {max min}
    } else {
        lassign [path_keys $command $arguments] keys delays

        # A false path removes the paths it covers, so it is taken back for
        # the search and set again from its own arguments.
        if {$command eq "set_false_path"} {
            set sides [expr {$delays eq "max" ? "-setup" : ($delays eq "min" ? "-hold" : "")}]
            unset_path_exceptions {*}$sides {*}$keys
            set endpoints [endpoints_of $keys $delays]
            recorded_set_false_path {*}$arguments

            # A hold false path from an input with no input delay removes no
            # check, since such an input has none to remove. It then covers
            # the endpoints of the bounded setup paths from the same input.
            if {[llength $endpoints] == 0 && $delays eq "min"} {
                set endpoints [endpoints_of $keys max]
                puts $report [format "   %-10s %s" note "no hold check without this exception, endpoints of the setup paths"]
            }
        } else {
            set endpoints [endpoints_of $keys $delays]
        }
    }

    set checks [string map {max setup min hold} $delays]
    puts $report [format "   %-10s %s" checks [join $checks ", "]]
    puts $report [format "   %-10s %d" endpoints [llength $endpoints]]
    if {[llength $endpoints] == 0} {
        puts $report "   ERROR no endpoint found for this exception"
        incr failures
    }
    incr total [llength $endpoints]
    foreach endpoint $endpoints { dict set distinct $endpoint 1 }

    set buses {}
    foreach endpoint $endpoints {
        dict incr buses [join [bus_of $endpoint] "\t"]
    }
    foreach bus [lsort [dict keys $buses]] {
        lassign [split $bus "\t"] name pin
        puts $report [format "   %8d  %-8s %s" [dict get $buses $bus] $pin $name]
    }
}

# ---------------------------------------------------------------------------
# Mode settings and totals
# ---------------------------------------------------------------------------

# Case analysis and disabled arcs set the mode rather than excuse a path, so
# they are listed without endpoints.
puts $report ""
puts $report "Mode settings, not counted as exceptions"
foreach entry $recorded {
    lassign $entry command place text arguments
    if {$command ni $mode_commands} continue
    puts $report [format "   %-28s %s" $place [regsub -all {\s+} $text " "]]
}

puts $report ""
puts $report [format "total %-6s exceptions %d  endpoints by exception %d  distinct endpoints %d" \
                  $mode $number $total [dict size $distinct]]
close $report
puts [format "EXCEPTIONS %-6s %d exceptions, %d endpoints by exception, %d distinct" $mode $number $total [dict size $distinct]]

if {$failures} {
    puts "EXCEPTIONS FAIL: $failures exceptions cover no endpoint"
    exit 1
}
