# ===========================================================================
# check_handoff_sdc.tcl -- hand-off constraints in a fresh timer session
# ===========================================================================

set design    $::env(DESIGN)
set sdc_file  $::env(HANDOFF_SDC)
set netlist   $::env(HANDOFF_NETLIST)
set libraries $::env(HANDOFF_LIBERTY)

set failures 0
proc fail {message} {
    puts "CHECK FAIL: $message"
    incr ::failures
}

# Runs a command with the timer's messages caught. Gives back the command's
# status, and its messages and result in the named variables.
proc captured {script messages_name result_name} {
    upvar 1 $messages_name messages $result_name result
    set status [with_output_to_variable messages [list catch $script ::captured_result]]
    set result $::captured_result
    return $status
}

# Warnings, errors and unknown commands among the timer's messages
proc timer_faults {messages} {
    lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error|not found|invalid command|unknown}
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $design

# ---------------------------------------------------------------------------
# Plain SDC
# ---------------------------------------------------------------------------

# Every command is run alone in an interpreter that holds nothing but the SDC
# commands and object queries. A source, proc, variable or control statement
# therefore fails by name, and each query is run in the timer and must match.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_driving_cell set_load set_input_transition set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing group_path set_max_transition
    set_max_fanout set_max_capacitance current_design set_units
}
set sdc_queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
}

set plain [interp create]
foreach command [$plain eval {info commands}] {
    $plain hide $command
}
foreach name $sdc_commands {
    $plain alias $name plain_command
}
foreach name $sdc_queries {
    $plain alias $name plain_query $name
}

set command_count 0
proc plain_command {args} {
    incr ::command_count
}

# Clocks exist only once the file is read, so clock queries are left to the
# timer pass below. The timer reads each calling command as a list when it
# places a warning, so no command on the way to a query may hold {*}.
proc plain_query {name args} {
    if {$name in {get_clocks all_clocks}} { return {} }
    set query [linsert $args 0 $name]
    set status [captured $query messages objects]
    regsub -all {\S+ line \d+, } [string trim $messages] {} messages
    if {$status} {
        fail "line $::line: $query: $objects"
    } elseif {[llength [timer_faults $messages]]} {
        fail "line $::line: $query: $messages"
    } elseif {![llength $objects]} {
        fail "line $::line: $query matches nothing"
    }
    return $objects
}

set channel [open $sdc_file r]
set lines   [split [read $channel] \n]
close $channel

set number  0
set command ""
set statement_faults 0
foreach text $lines {
    incr number
    if {$command eq ""} {
        if {[regexp {^\s*(#.*)?$} $text]} continue
        set line $number
    }
    append command $text \n
    if {![info complete $command]} continue
    if {[catch {$plain eval $command} message]} {
        fail "line $line: $message"
        incr statement_faults
    }
    set command ""
}
if {$command ne ""} {
    fail "line $line: command not closed at the end of the file"
    incr statement_faults
}
if {!$command_count} {
    fail "[file tail $sdc_file] holds no SDC command"
}
interp delete $plain

# ---------------------------------------------------------------------------
# Timer
# ---------------------------------------------------------------------------

# The file is read by the timer only once it is plain SDC, since anything
# else in it would run here.
if {$statement_faults} {
    fail "[file tail $sdc_file] is not plain SDC and was not read by the timer"
} else {
    set status [captured [list read_sdc $sdc_file] messages result]
    if {$status} {
        fail "read_sdc: $result"
    }
    foreach message [timer_faults $messages] {
        fail "read_sdc: $message"
    }
    if {![llength [all_clocks]]} {
        fail "read_sdc: no clock defined"
    }
}

puts [format "CHECK %s: %d commands, %d clocks, %d faults" \
          [file tail $sdc_file] $command_count [llength [all_clocks]] $failures]
if {$failures} {
    puts "CHECK FAIL: [file tail $sdc_file]"
    exit 1
}
puts "CHECK PASS: [file tail $sdc_file]"
exit 0
