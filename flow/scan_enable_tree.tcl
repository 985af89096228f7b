# ===========================================================================
# scan_enable_tree.tcl -- buffer tree of scan_en, built by location
# ===========================================================================
#
# Sourced by place.tcl once the cells have their global places. scan_en
# reaches the scan-enable pin of every scan flop and the test pin of every
# clock gate. In the function mode that the flow times it is constant, so
# no timing repair ever sees its delay, and a net buffered for slew alone
# grew into chains of up to seventeen cells. In capture it must settle
# within the test budget at every pin, so it gets a tree of its own here:
# the loads are split by location into groups of at most the fanout limit,
# each group gets a buffer at its centre, and the buffers are grouped again
# level by level until one buffer at the port drives the rest.

set enable_port   [$block findBTerm scan_en]
set enable_net    [$enable_port getNet]
set dbu           [$block getDefUnits]

# Centre of an instance in microns
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Points {x y pin} split along the wider side until each group holds at
# most size points, with the groups as full as their count allows
proc split_groups {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set groups [expr {int(ceil($count / double($size)))}]
    set left   [expr {int(round($count * ($groups / 2) / double($groups)))}]
    concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size] \
           [split_groups [lrange $sorted $left end] $size]
}

# The placer's own repairs have buffered the net for slew already. Those
# buffers and inverter pairs come out, and every load goes back onto the
# port's net, which needs each load to lie behind an even number of
# inverters.
proc enable_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend ::enable_cells $inst
            lappend loads {*}[enable_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend ::enable_cells $inst
            lappend loads {*}[enable_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } else {
            if {$inverted} { error "scan_en reaches [$inst getName] inverted" }
            lappend loads $iterm
        }
    }
    return $loads
}
set enable_cells {}
set loads [enable_loads $enable_net 0]
foreach inst $enable_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $enable_net
}
puts "scan_en tree: [llength $enable_cells] buffers and inverters of earlier repairs taken out"

set points {}
foreach iterm $loads {
    set inst [$iterm getInst]
    lappend points [list {*}[centre_of $inst] "[$inst getName]/[[$iterm getMTerm] getName]"]
}
set sink_count [llength $points]

# Each level's cell: small at the leaves, where the wires are short, and
# stronger towards the port, where they span the die.
set level 0
set levels_built {}
while {[llength $points] > $scan_enable_fanout} {
    set cell [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells] - 1)}]]
    set next {}
    foreach group [split_groups $points $scan_enable_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        set inst [insert_buffer -buffer_cell $cell -load_pins [lmap point $group { lindex $point 2 }] \
                      -location [list $x $y] -buffer_name scan_en_l$level -net_name scan_en_l${level}_net]
        lappend next [list $x $y "[get_full_name $inst]/A"]
    }
    lappend levels_built "[llength $next] x $cell"
    set points $next
    incr level
}

# The root stands at the port and is the port's own buffer.
set port_box [$enable_port getBBox]
set root [insert_buffer -buffer_cell $scan_enable_root_cell -load_pins [lmap point $points { lindex $point 2 }] \
              -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                              [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
              -buffer_name scan_en_root -net_name scan_en_root_net]
puts "scan_en tree: $sink_count pins, levels from the leaves [join $levels_built {, }], root [get_full_name $root] driving [llength $points]"

# Timing repair in the function mode sees no path through the tree, so it
# sized the tree's buffers down for area and then mended the slew it had
# spoiled with chains of small cells, up to eighteen from port to load. Once
# the slew repair of the placement has run, every buffer of the tree is held.
proc hold_scan_enable_tree {} {
    set cells {}
    set nets [list [[$::block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend cells [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    set_dont_touch [get_cells $cells]
    puts "scan_en tree: [llength $cells] buffers held"
}
