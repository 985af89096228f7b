# ===========================================================================
# backend.tcl -- corners and settings of the back-end stages
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The kit's SRAM has no fast view at -40 C, so its -55 C view stands in.
set corners     {slow fast}
set fast_libs   [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]
set rcx_rules   $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock pins too.
set cts_fanout          8
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_buffer        sg13g2_buf_16
set cts_leaf_buffer     sg13g2_buf_4
set trunk_spacing       450.0
# Each tap's tree is held to 0.10 ns, so that with the taps' residue after
# balance and what routing adds the registers stay inside 0.30 ns. At 0.15
# the 227 gated branches spread them over 0.307 ns at the slow corner.
set cts_max_skew        0.10

# Branches are evened out at the taps by buffers, to within the tolerance.
# The SRAMs are clocked early by the advance, which the read cycle gains
# and the address cycle, with several ns of slack, gives up.
set balance_buffer      sg13g2_buf_2
set balance_tolerance   0.04
set balance_limit       16

# Delay of one balance buffer in a chain at the slow corner, as the clock
# tree stage reads it, and the rounds of balance on routed wires
set balance_step        0.10
set balance_rounds      2
set sram_clock_advance  0.40

# Hold into the SRAMs is the first to fail at sign-off with less.
set hold_margin         0.10
set setup_margin        0.05

# Removal in the test modes: margin on placement estimates, the delay cell
# that pads a reset pin under it, and the most rounds of padding
set removal_margin      0.25
set removal_delay_cell  sg13g2_dlygate4sd1_1
set removal_rounds      3

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The platform's reserve for the detailed router. The rail via stacks that
# once took the tracks along the SRAM edges are kept out of those channels
# by the grid, so the reserve no longer overflows there.
set route_adjustments   {Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05}
# Window about each SRAM corner in which the tightest gcell is reported
set gcell_corner_window 40.0
set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set route_setup_limit   -0.10
set routed_hold_margin  0.05

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Decap cells break rule M1.b, so the rows get plain fill only.
set fill_cells          {sg13g2_fill_2 sg13g2_fill_1}
set modes               {func shift capture}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# Both corners in one session, for repair. Reports and views that feed
# sign-off or a top are written one corner a session instead.
proc open_corners {stage {corner_list ""}} {
    if {$corner_list eq ""} { set corner_list $::corners }
    define_corners {*}$corner_list
    read_lef $::tech_lef
    foreach lef $::lef_files { read_lef $lef }
    foreach corner $corner_list {
        set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_db $::build_dir/$stage/$::design.odb

    # Settings that only the layout tool in use understands, such as how its
    # estimates follow the extraction rules, come from a hook of the tool's own
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
}

proc load_clocked_constraints {} {
    set ::clock_tree_built 1
    load_constraints
}

# Timing of each corner on its own, from the parasitics read for it
proc report_corners {dir} {
    foreach corner $::corners {
        set target $dir/$corner
        file mkdir $target
        report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
            -fields {slew cap fanout} -digits 3 > $target/setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack \
            -digits 3 > $target/hold.rpt
        report_checks -corner $corner -path_delay max -path_group bank_to_tap \
            -group_path_count 10 -digits 3 > $target/bank_to_tap.rpt
        corner_slack $corner $target/slack.rpt
        report_check_types -corner $corner -max_slew -max_capacitance -max_fanout \
            -violators > $target/electrical.rpt
    }
}

# Worst and total negative slack of setup and hold at one corner
proc corner_slack {corner file} {
    set channel [open $file w]
    puts $channel [format "%-8s %-6s %10s %10s %8s" corner delay wns_ns tns_ns failing]
    foreach delay {max min} {
        set ends [find_timing_paths -corner $corner -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1]
        set worst 1e9
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $channel [format "%-8s %-6s %10.3f %10.3f %8d" $corner $delay $worst $total $failing]
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Clock branch balance
# ---------------------------------------------------------------------------

# Register and SRAM clock pins below a tree net, through its buffers and
# clock gates
proc pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [dict get {buf X gcp GCLK} [expr {[string match *gcp* $master] ? "gcp" : "buf"}]]
        if {[string match sg13g2_buf* $master] || [string match *gcp* $master]} {
            lappend pins {*}[pins_below [[$inst findITerm $output] getNet]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc mean_arrival {buffer} {
    set inst  [$::block findInst $buffer]
    set total 0.0
    set pins  [pins_below [[$inst findITerm X] getNet]]
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc balance_branch {buffer target {estimate 1}} {
    set place [[$::block findInst $buffer] getLocation]
    set dbu   [$::block getDefUnits]
    set added 0
    unset_dont_touch [get_cells $buffer]
    while {[mean_arrival $buffer] < $target - $::balance_tolerance && $added < $::balance_limit} {
        set inst [insert_buffer -buffer_cell $::balance_buffer -load_pins [list $buffer/A] \
                      -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
                      -buffer_name ${buffer}_delay -net_name ${buffer}_delay_net]
        set_dont_touch $inst
        lappend ::trunk_cells $inst
        incr added
        if {$estimate} { estimate_parasitics -global_routing }
    }
    set_dont_touch [get_cells $buffer]
    puts [format "branch %-28s %2d buffers, mean arrival %.3f ns for %.3f" \
              $buffer $added [mean_arrival $buffer] $target]
}

# A number of delay buffers at a branch's input, each kept from repair
proc delay_branch {buffer count} {
    set place [[$::block findInst $buffer] getLocation]
    set dbu   [$::block getDefUnits]
    unset_dont_touch [get_cells $buffer]
    for {set index 0} {$index < $count} {incr index} {
        set inst [insert_buffer -buffer_cell $::balance_buffer -load_pins [list $buffer/A] \
                      -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
                      -buffer_name ${buffer}_delay -net_name ${buffer}_delay_net]
        set_dont_touch $inst
    }
    set_dont_touch [get_cells $buffer]
}
