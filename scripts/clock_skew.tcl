# ===========================================================================
# clock_skew.tcl -- clock skew and insertion delay at one corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner      $::env(SKEW_CORNER)
set skew_bound  [expr {[info exists ::env(CLOCK_SKEW_BOUND_NS)] ? $::env(CLOCK_SKEW_BOUND_NS) : 0.30}]
set port_bound  [expr {[info exists ::env(PORT_SKEW_BOUND_NS)]  ? $::env(PORT_SKEW_BOUND_NS)  : 0.20}]

open_corners final [list $corner]
load_clocked_constraints
read_spef $build_dir/final/$design.$corner.spef

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# A pin's arrival is taken midway between its early and late edge, derates
# included, as the port budgets count it.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {pins} {
    set times [lmap pin $pins { arrival $pin }]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $low $mean $high
}

# Registers that take data from an input port or give it to an output port.
# Paths of the resets and of case-analysis ports have no launching clock.
proc port_registers {clock} {
    set pins {}
    set inputs [find_timing_paths -from [all_inputs] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $inputs {
        if {[get_property $end startpoint_clock] eq ""} continue
        set pin [get_property $end endpoint_clock_pin]
        if {$pin ne "" && [get_full_name [get_property $end endpoint_clock]] eq $clock} {
            lappend pins [get_full_name $pin]
        }
    }
    set outputs [find_timing_paths -to [all_outputs] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $outputs {
        set pin [get_property $end startpoint]
        if {[get_property $pin is_register_clock] && [get_full_name [get_property $end startpoint_clock]] eq $clock} {
            lappend pins [get_full_name $pin]
        }
    }
    get_pins [lsort -unique $pins]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set failed 0
puts [format "SKEW %-5s %-8s %-10s %6s %8s %8s %8s %8s %8s" \
          corner clock pins count min_ns mean_ns max_ns skew_ns bound_ns]
foreach clock {clk reg_clk} {
    set registers {}
    set macros    {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_cell} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }

    lassign [spread $registers] low mean high
    set skew [expr {$high - $low}]
    set verdict [expr {$skew <= $skew_bound ? "" : "FAIL"}]
    if {$verdict ne ""} { set failed 1 }
    puts [format "SKEW %-5s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %s" \
              $corner $clock registers [llength $registers] $low $mean $high $skew $skew_bound $verdict]

    # Port registers are held to the mean of all registers, from which the
    # port budgets count.
    set ports [port_registers $clock]
    if {[llength $ports]} {
        lassign [spread $ports] port_low port_mean port_high
        set offset [expr {max($port_high - $mean, $mean - $port_low)}]
        set verdict [expr {$offset <= $port_bound ? "" : "FAIL"}]
        if {$verdict ne ""} { set failed 1 }
        puts [format "SKEW %-5s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %s" \
                  $corner $clock ports [llength $ports] $port_low $port_mean $port_high $offset $port_bound $verdict]
    }

    # The SRAMs are clocked early on purpose; their advance is reported, not bounded.
    if {[llength $macros]} {
        lassign [spread $macros] macro_low macro_mean macro_high
        puts [format "SKEW %-5s %-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8s" \
                  $corner $clock sram [llength $macros] $macro_low $macro_mean $macro_high \
                  [expr {$mean - $macro_mean}] advance]
    }

    set slew 0.0
    foreach pin [concat $registers $macros] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    puts [format "SKEW %-5s %-8s %-10s %6s %8s %8s %8.3f" $corner $clock "pin slew" "" "" "" $slew]
}

puts "SKEW $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
