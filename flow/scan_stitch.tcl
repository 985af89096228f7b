# ===========================================================================
# scan_stitch.tcl -- eight scan chains stitched by location
# ===========================================================================
#
# Sourced by place.tcl after the first global placement.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

# Back from a clock pin through clock gates and buffers to the clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        set input  [expr {[string match *gcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm  [$inst findITerm $input]
        if {$iterm eq "NULL"} break
        set net    [$iterm getNet]
    }
    return ""
}

proc is_first_stage {name} {
    set plain [string map {\\ ""} $name]
    foreach pattern $::synchronizer_first_stages {
        if {[regexp $pattern $plain]} { return 1 }
    }
    return 0
}

set flops  [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk reg_clk}} { error "[$inst getName] is clocked from '$clock'" }
    dict set flops $inst $clock
}

# A synchronizer's first stage goes into the chain with its own second stage
# right behind it, so its output reaches no other flop and ends no chain.
set units   [dict create clk {} reg_clk {}]
set behind  [dict create]
dict for {inst clock} $flops {
    if {![is_first_stage [$inst getName]]} continue
    # The timing-driven placer may put a buffer between the two stages.
    set second ""
    set nets   [list [[$inst findITerm Q] getNet]]
    while {$second eq "" && [llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load]} {
                    set second $load
                } elseif {[string match sg13g2_buf* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
                    lappend next [[$load findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    if {$second eq ""} { error "synchronizer stage [$inst getName] has no second stage" }
    dict set behind $second $inst
}
# The flops behind one clock gate form one unit, so that the chain enters
# and leaves each gated branch once. Neighbours in a chain on different
# branches needed hold buffers wherever the branches' arrivals differed.
set gated [dict create]
dict for {inst clock} $flops {
    if {[dict exists $behind $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver    [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match *gcp_* [[[$driver getInst] getMaster] getName]]} {
        dict lappend gated [list $clock [$clock_net getName]] $inst
        continue
    }
    set members [list $inst]
    if {[is_first_stage [$inst getName]]} {
        dict for {second first} $behind {
            if {$first eq $inst} { lappend members $second }
        }
    }
    dict lappend units $clock $members
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Horizontal stripes, walked west to east and back in turn. lsort is stable,
# so sorting by stripe keeps the x order inside each.
set stripe [expr {round($scan_stripe_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# A unit of several flops stands at their centroid.
proc serpentine {units} {
    set keyed {}
    foreach unit $units {
        set x 0
        set y 0
        foreach inst $unit {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set x   [expr {$x / [llength $unit]}]
        set row [expr {$y / [llength $unit] / $::stripe}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set by_x [lsort -integer -index 1 $keyed]
    lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 2 }
}

# Each gated group in location order inside, as one unit
dict for {key members} $gated {
    lassign $key clock net
    set single [lmap inst $members { list $inst }]
    dict lappend units $clock [concat {*}[serpentine $single]]
}

# The clk flops are cut into seven chains of equal length, inside a gated
# group where the cut falls, but never behind a synchronizer's first stage.
# The reg_clk flops form the eighth.
set ordered  [serpentine [dict get $units clk]]
set total    0
foreach unit $ordered { incr total [llength $unit] }
set chains   {}
set chain    {}
set filled   0
foreach inst [concat {*}$ordered] {
    lappend chain $inst
    incr filled
    if {[is_first_stage [$inst getName]]} continue
    if {[llength $chains] < $scan_chains_clk - 1 && $filled >= $total * ([llength $chains] + 1) / $scan_chains_clk} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain
set chain {}
foreach unit [serpentine [dict get $units reg_clk]] { lappend chain {*}$unit }
lappend chains $chain

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a net of which nothing is left.
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
}

set chain_file [open $build_dir/place/scan_chains.txt w]
set number 0
foreach chain $chains {
    if {![llength $chain]} { error "scan chain $number is empty" }
    if {[is_first_stage [[lindex $chain end] getName]]} { error "scan chain $number ends on a synchronizer" }

    set previous [port_net "scan_in\[$number\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves through a buffer of its own; whatever held the
    # port before the stitch (a tie in the RTL) goes.
    set port  [$block findBTerm "scan_out\[$number\]"]
    set old   [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { remove_dead $old }
    set net    [odb::dbNet_create $block "scan_out\[$number\]"]
    $port connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    set clock [dict get $flops [lindex $chain 0]]
    puts "scan chain $number on $clock: [llength $chain] flops"
    puts $chain_file "chain $number $clock [llength $chain]"
    foreach inst $chain { puts $chain_file "  [$inst getName]" }
    incr number
}
close $chain_file

# The scan output buffers are new cells, so they join the grid's supply rules
global_connect
