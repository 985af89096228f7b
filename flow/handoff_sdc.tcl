# ===========================================================================
# handoff_sdc.tcl -- stand-alone constraints of one mode
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

set mode    [lindex [split [file tail $sdc_file] .] 1]
set handoff $build_dir/handoff
file mkdir $handoff

# ---------------------------------------------------------------------------
# Routed design, both corners
# ---------------------------------------------------------------------------

# The constraints are read between two reads of the parasitics. The first
# lets their reference pins be chosen on the extracted tree, and the second
# times the output loads, which a load set after the parasitics would not.
open_corners final
foreach corner $corners {
    read_spef -corner $corner $build_dir/final/$design.$corner.spef
}
load_clocked_constraints
foreach corner $corners {
    read_spef -corner $corner $build_dir/final/$design.$corner.spef
}

# ---------------------------------------------------------------------------
# Reference pins
# ---------------------------------------------------------------------------

# One pin serves both corners, so it must stay near the mean at each. An
# offset above the tolerance would shift every budget on its clock by as much.
set reference_tolerance 0.005

# Rising clock arrival at a pin, midway between early and late
proc rising_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "handoff: no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

proc reference_pin {clock} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "handoff: $clock has no propagated tree to take a reference from"
    }
    set pin  [lindex $words 3]
    set name [get_full_name $pin]

    set rows [format "#   %-8s %8s %8s %10s" corner mean_ns pin_ns offset_ps]
    foreach corner $::corners {
        set mean   [mean_clock_arrival $clock $corner]
        set time   [rising_arrival $pin $clock $corner]
        set offset [expr {$time - $mean}]
        append rows \n [format "#   %-8s %8.3f %8.3f %10.2f" $corner $mean $time [expr {$offset * 1000.0}]]
        puts [format "REFERENCE %-6s %-8s %-5s mean %8.4f pin %8.4f offset_ps %7.2f %s" \
                  $::mode $clock $corner $mean $time [expr {$offset * 1000.0}] $name]
        if {abs($offset) > $::reference_tolerance} {
            error "handoff: $name is [format %.1f [expr {$offset * 1000.0}]] ps off the mean of $clock at $corner"
        }
    }

    set comment "# Budgets on $clock count from the arrival at the pin below, the register\n"
    append comment "# clock pin nearest the mean arrival over the $clock registers (SRAMs and\n"
    append comment "# clock gates aside) at both corners.\n#   $name\n$rows\n"
    list $name $comment
}

# ---------------------------------------------------------------------------
# Plain commands
# ---------------------------------------------------------------------------

# The mode's constraints are run again in an interpreter of their own. There
# every SDC command and object query gives back its own text with variables
# filled in, and the line it came from, so the comments can be kept in place.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_driving_cell set_load set_input_transition set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing group_path set_max_transition
    set_max_fanout set_max_capacitance
}
set sdc_queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
}

set queries {}
set events  {}

proc word_text {word} {
    if {[dict exists $::queries $word]} { return $word }
    list $word
}

proc command_text {words} {
    join [lmap word $words { word_text $word }] " "
}

proc add_event {frame kind value} {
    if {![dict exists $frame file] || ![dict exists $frame line]} {
        error "handoff: [lindex [dict get $frame cmd] 0] was not called from a constraints file"
    }
    dict lappend ::events [list [file normalize [dict get $frame file]] [dict get $frame line]] [list $kind $value]
}

proc note_command {frame words} { add_event $frame command [command_text $words] }
proc note_source  {frame file}  { add_event $frame source [file normalize $file] }

proc note_query {words} {
    set text "\[[command_text $words]\]"
    dict set ::queries $text 1
    return $text
}

proc note_reference {frame clock} {
    lassign [reference_pin $clock] name comment
    add_event $frame text $comment
    set text [note_query [list get_pins $name]]
    list -clock $clock -reference_pin $text
}

set reader [interp create]
$reader alias note_command   note_command
$reader alias note_source    note_source
$reader alias note_query     note_query
$reader alias note_reference note_reference
$reader eval [list set ::clock_tree_built 1]
foreach name $sdc_commands {
    $reader eval [list proc $name args "note_command \[info frame -1\] \[list $name {*}\$args\]"]
}
foreach name $sdc_queries {
    $reader eval [list proc $name args "note_query \[list $name {*}\$args\]"]
}

# Files beside the mode's own are followed. Any other is the arrival helper,
# whose at_mean_arrival is answered here with a fixed pin.
set sdc_dir [file normalize [file dirname $sdc_file]]
$reader eval [list set ::sdc_dir $sdc_dir]
$reader eval {
    rename source source_file
    proc source {file} {
        if {[file normalize [file dirname $file]] ne $::sdc_dir} return
        note_source [info frame -1] $file
        uplevel #0 [list source_file $file]
    }
    proc at_mean_arrival {clock} { note_reference [info frame -1] $clock }
}
$reader eval [list source_file $sdc_file]
interp delete $reader

# ---------------------------------------------------------------------------
# Stand-alone file
# ---------------------------------------------------------------------------

# Each file's own banner and opening notes are left out. Comments are kept,
# Tcl statements are dropped, and each SDC command is written as it ran.
proc render {file} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel

    set output  {}
    set started 0
    set number  0
    foreach line $lines {
        incr number
        set key [list $file $number]
        if {[dict exists $::events $key]} {
            set started 1
            foreach event [dict get $::events $key] {
                lassign $event kind value
                switch $kind {
                    source  { lappend output {*}[render $value] }
                    command { lappend output $value }
                    text    { lappend output {*}[split $value \n] }
                }
            }
            continue
        }
        if {!$started} {
            if {![regexp {^#\s*-{10,}} $line]} continue
            set started 1
        }
        if {[regexp {^\s*(#.*)$} $line -> comment]} {
            lappend output $comment
        } elseif {[string trim $line] eq ""} {
            lappend output ""
        }
    }
    return $output
}

set body [join [render [file normalize $sdc_file]] \n]
regsub -all {\n{3,}} $body "\n\n" body

set title [format "%s.%s.sdc -- %s mode, stand-alone for integration" $design $mode \
               [dict get {func functional shift "scan shift" capture "scan capture"} $mode]]
set rule  "# [string repeat = 75]"
set channel [open $handoff/$design.$mode.sdc w]
puts $channel "$rule\n# $title\n$rule\n"
puts $channel "# Generated by flow/handoff_sdc.tcl from constraints/[file tail $sdc_file] and\n# the routed design.\n"
puts $channel [string trim $body \n]
close $channel
puts "handoff: wrote $handoff/$design.$mode.sdc"
