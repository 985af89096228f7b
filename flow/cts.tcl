# ===========================================================================
# cts.tcl -- clock trunk, trees, and repair at both corners
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners place
load_constraints

# Every switching port gets a buffer of its own, which sign-off asks for and
# the placement leaves out where a port meets logic directly. Setup repair
# would take some out again, so they are kept by setting.
set_opt_config -keep_port_buffers 1
# scan_en, held in this mode, has its buffer as the root of its own tree.
buffer_ports
detailed_placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------------
# Floorplan landmarks
# ---------------------------------------------------------------------------

# Line banks by row, DEM banks, and the notch's lower edge, all by query
set line_banks {}
set dem_banks  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    if {[string match $line_bank_pattern [$inst getName]]} {
        lappend line_banks $inst
    } else {
        lappend dem_banks $inst
    }
}

set south_top  1e12
set north_low  1e12
set north_top  0
set west_edge  1e12
set east_edge  0
set gap_low    0
set gap_high   1e12
foreach inst $line_banks {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [um [$box xMin]])}]
    set east_edge [expr {max($east_edge, [um [$box xMax]])}]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {min($south_top, [um [$box yMax]])}]
    } else {
        set north_low [expr {min($north_low, [um [$box yMin]])}]
        set north_top [expr {max($north_top, [um [$box yMax]])}]
    }
}
foreach inst $line_banks {
    set box [$inst getBBox]
    if {[um [$box xMax]] < ($west_edge + $east_edge) / 2.0} {
        set gap_low  [expr {max($gap_low, [um [$box xMax]])}]
    } else {
        set gap_high [expr {min($gap_high, [um [$box xMin]])}]
    }
}

# The notch is the hard blockage that reaches the die's northeast corner.
set die_top [[$block getDieArea] yMax]
set notch_low 1e12
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [[$blockage getBBox] yMax] < $die_top} continue
    set notch_low [expr {min($notch_low, [um [[$blockage getBBox] yMin]])}]
}

set gap_x      [expr {($gap_low + $gap_high) / 2.0}]
set street_y   [expr {($south_top + $north_low) / 2.0}]
set above_rows [expr {($north_top + $notch_low) / 2.0}]
set core_low_y [um [[$block getCoreArea] yMin]]
puts [format "street %.1f to %.1f, bank gap %.1f to %.1f, notch from y %.1f" \
          $south_top $north_low $gap_low $gap_high $notch_low]

# ---------------------------------------------------------------------------
# Sinks by region
# ---------------------------------------------------------------------------

# Every load of the clock port's net: flops, clock gates and SRAMs. The
# SRAMs get a branch of their own below, so they are kept apart here.
# The street is 1.6 mm long, too long for one tree to stay balanced, so it
# gets a tap for each half, on either side of the gap between the banks.
proc region_of {x y} {
    if {$y >= $::notch_low} { return west_arm }
    if {$x <  $::west_edge} { return west_strip }
    if {$x >  $::east_edge} { return southeast }
    if {$x <  $::gap_x}     { return street_west }
    return street_east
}

set clock_net [[$block findBTerm clk] getNet]
set regions   {street_west street_east west_strip southeast west_arm}
foreach region $regions { set sinks($region) {} }
set line_clock_pins {}
set dem_clock_pins  {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$inst in $line_banks} { lappend line_clock_pins $pin; continue }
    if {$inst in $dem_banks}  { lappend dem_clock_pins $pin;  continue }
    lassign [$iterm getAvgXY] found x y
    lappend sinks([region_of [um $x] [um $y]]) $pin
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[$::block findITerm $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# A region that the placer left without clock loads gets no tap and no leg
set loaded_regions {}
foreach region $regions {
    if {[llength $sinks($region)]} {
        lappend loaded_regions $region
    } else {
        puts "region $region has no clock sinks and gets no tap"
    }
}
set regions $loaded_regions

foreach region $regions {
    set tap_place($region) [centroid $sinks($region)]
    puts [format "region %-10s %5d sinks, tap at %7.1f %7.1f" $region \
              [llength $sinks($region)] {*}$tap_place($region)]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# Buffers are inserted from the sinks back towards the port, each driving
# what stands after it, and are kept out of every later repair.
set trunk_cells {}
proc trunk_buffer {name loads place} {
    set inst [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads \
                  -location $place -buffer_name $name -net_name ${name}_net \
                  -load_pins_on_diff_nets]
    lappend ::trunk_cells $inst
    return "[get_full_name $inst]/A"
}

# Repeaters at even steps along a polyline, from its last point backwards
proc repeat_along {name load points} {
    set length 0.0
    set legs {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {int(ceil($length / $::trunk_spacing)) - 1}]
    set step  [expr {$length / ($count + 1)}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set distance [expr {$index * $step}]
        foreach leg $legs {
            lassign $leg from to size
            if {$distance <= $size} break
            set distance [expr {$distance - $size}]
        }
        set share [expr {$size > 0 ? $distance / $size : 0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        set load [trunk_buffer ${name}_$index $load [list $x $y]]
    }
    return $load
}

set hub_place  [list $gap_x $street_y]
set root_place [list $gap_x [expr {$core_low_y + 10.0}]]
set north_exit [list $gap_x $above_rows]

# Region taps
foreach region $regions {
    set tap_load($region) [trunk_buffer clk_tap_$region $sinks($region) $tap_place($region)]
}

# SRAM branch. Each bank gets a buffer at its clock pins, fed from the hub
# without the depth of the register trees, so the SRAMs are clocked early:
# the read cycle (F4) gains what the address cycle (F3) has to spare, and
# the address hold at the SRAM inputs gains as much. A bank has two clock
# pins, A_CLK and A_BIST_CLK on the same net, and both share its buffer, so
# that each bank's buffer has one name and both ports one advance.
set bank_pins [dict create]
foreach pin $line_clock_pins {
    dict lappend bank_pins [lindex [split $pin /] 0] $pin
}
set bank_loads {}
dict for {bank pins} $bank_pins {
    lassign [centroid $pins] x y
    set name clk_sram_[regsub -all {[^0-9]} $bank ""]
    lappend bank_loads [trunk_buffer $name $pins [list $x $y]]
}
set sram_load [trunk_buffer clk_sram_line $bank_loads $hub_place]

set dem_sum_y 0.0
foreach pin $dem_clock_pins {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    set dem_x     [um $x]
    set dem_sum_y [expr {$dem_sum_y + [um $y]}]
}
set dem_load [trunk_buffer clk_sram_dem $dem_clock_pins \
                  [list $dem_x [expr {$dem_sum_y / [llength $dem_clock_pins]}]]]

# Legs from the hub. The west arm's leg also carries the DEM banks.
set hub_loads [list $sram_load]
if {"west_arm" in $regions} {
    set west_arm_end [trunk_buffer clk_west_arm_end [list $tap_load(west_arm) $dem_load] $tap_place(west_arm)]
    set west_arm_target $tap_place(west_arm)
} else {
    set west_arm_end $dem_load
    set west_arm_target [list $dem_x [expr {$dem_sum_y / [llength $dem_clock_pins]}]]
}
lappend hub_loads [repeat_along clk_west_arm $west_arm_end \
                       [list $hub_place $north_exit $west_arm_target]]
foreach region {west_strip southeast} {
    if {$region ni $regions} continue
    lappend hub_loads [repeat_along clk_$region $tap_load($region) \
                           [list $hub_place [list [lindex $tap_place($region) 0] $street_y] $tap_place($region)]]
}
foreach region {street_west street_east} {
    if {$region ni $regions} continue
    lappend hub_loads [repeat_along clk_$region $tap_load($region) [list $hub_place $tap_place($region)]]
}

set hub_load [trunk_buffer clk_hub $hub_loads $hub_place]

# Root, at the port and up the gap between the south row's banks
set root_load [repeat_along clk_root $hub_load [list $root_place $hub_place]]
trunk_buffer clk_root $root_load $root_place

set_dont_touch $trunk_cells
puts "trunk: [llength $trunk_cells] buffers"

# ---------------------------------------------------------------------------
# Trees below the trunk
# ---------------------------------------------------------------------------

# The gated nets are built first, so that the trees on the taps see the
# delay behind each clock gate and balance it. Built in one call, the gated
# branches came out up to 1 ns after the free ones.
set tap_nets {}
foreach region $regions {
    lappend tap_nets [get_full_name [get_nets -of_objects [get_pins clk_tap_$region*/X]]]
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend gated_nets [[[$block findBTerm reg_clk] getNet] getName]

set_cts_config -buf_list $cts_buffers -sink_clustering_size $cts_fanout
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cts_fanout \
    -buf_list $cts_buffers -max_skew $cts_max_skew
clock_tree_synthesis -clk_nets $tap_nets -sink_clustering_size $cts_fanout \
    -buf_list $cts_buffers -max_skew $cts_max_skew

# The tree builder leaves a tap with few sinks unbuffered, which broke the
# fanout limit at a tap of 16. Such loads are split by place into groups of
# the fanout limit, each behind a buffer at its centre.
foreach region $regions {
    set output [[$block findInst [get_full_name [get_cells clk_tap_$region*]]] findITerm X]
    set loads  {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [um $x] [um $y] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $loads] <= $cts_fanout} continue
    set loads [lsort -real -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($cts_fanout)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        insert_buffer -buffer_cell $cts_leaf_buffer -load_pins [lmap load $group { lindex $load 2 }] \
            -location [list $x $y] -buffer_name clk_split_$region -net_name clk_split_${region}_net
    }
    puts "tap $region: [llength $loads] loads split into $groups groups"
}

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# The legs differ in length by up to 1.5 mm and the tree builder does not
# balance one tap against another, so each early branch gets buffers at its
# tap until the mean arrival below it meets its target. The SRAM branches
# aim a set advance ahead of the registers. Arrivals are read from global
# routes, because placement estimates priced the long legs up to 0.5 ns
# slower than they routed; these routes are only for the estimate.
#
# Slew and capacitance repair resizes the buffers of the trees, which moved
# a branch by up to 0.2 ns after it was balanced, so it comes first.
load_clocked_constraints
estimate_parasitics -placement
repair_design

set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -allow_congestion
estimate_parasitics -global_routing

set taps {}
foreach region $regions {
    lappend taps [get_full_name [get_cells clk_tap_$region*]]
}
set latest 0.0
foreach tap $taps {
    set latest [expr {max($latest, [mean_arrival $tap])}]
}
foreach tap $taps {
    balance_branch $tap $latest
}
foreach branch {clk_sram_line clk_sram_dem} {
    balance_branch [get_full_name [get_cells $branch*]] [expr {$latest - $sram_clock_advance}]
}

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------

# The port budgets follow the built tree, so the constraints are read again.
load_clocked_constraints
estimate_parasitics -placement
report_stage cts before_repair

# Timing repair would resize the trees' buffers as well, which sped the west
# arm's branch up by 0.2 ns after it was balanced, so every buffer and gate
# of the trees is held.
proc tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
            lappend cells $inst {*}[tree_cells [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_inv* $master]} {
            lappend cells $inst {*}[tree_cells [[$inst findITerm Y] getNet]]
        } elseif {[string match *gcp* $master]} {
            lappend cells $inst {*}[tree_cells [[$inst findITerm GCLK] getNet]]
        }
    }
    return $cells
}
set tree_insts [concat [tree_cells [[$block findBTerm clk] getNet]] [tree_cells [[$block findBTerm reg_clk] getNet]]]
set_dont_touch [lmap inst $tree_insts { get_cells [$inst getName] }]
puts "clock trees: [llength $tree_insts] buffers and gates held"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Save and report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew -digits 3 > $build_dir/cts/reports/skew.rpt
report_clock_latency -digits 3 > $build_dir/cts/reports/latency.rpt
report_cts -out_file $build_dir/cts/reports/cts.rpt
