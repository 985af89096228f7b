# ===========================================================================
# route.tcl -- global route, congestion and antennas, detailed route
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners test_repair
load_clocked_constraints

set reports $build_dir/route/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only where overflow remains, so an
# old one must not stand in for it.
file delete $reports/congestion_first.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_stage route global

# Repairs on the global routes, with the new cells placed and their nets
# routed again before the judgement below.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Congestion by place
# ---------------------------------------------------------------------------

# The street between the bank rows and the gaps between the banks of each
# row carry all 256 read-data bits, so their overflow is counted apart.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell && [string match $line_bank_pattern [$inst getName]]} {
        lappend banks [$inst getBBox]
    }
}
set low_x  [tcl::mathfunc::min {*}[lmap box $banks { $box xMin }]]
set high_x [tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]
set low_y  [tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]]
set high_y [tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]]

proc among_banks {x y} {
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    if {$x < $::low_x || $x > $::high_x || $y < $::low_y || $y > $::high_y} { return 0 }
    foreach box $::banks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
    }
    return 1
}

set overflow_total 0
set overflow_banks 0
set channel [open [expr {[file exists $reports/congestion.rpt] ? "$reports/congestion.rpt" : "/dev/null"}] r]
while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} { set last $tracks }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        incr overflow_total $last
        if {[among_banks [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
            incr overflow_banks $last
        }
    }
}
close $channel

# ---------------------------------------------------------------------------
# Tightest gcells
# ---------------------------------------------------------------------------

# Usage against capacity of every gcell and layer in a box; the tightest one
# is reported for the street, the channels between the banks of each row and
# a window about each SRAM corner. The router counts every track of a gcell
# that an SRAM or the notch overlaps as used, and so every edge into such a
# gcell, so gcells within one gcell of them are left out; the usage of the
# others includes the tracks that the grid's vias take.
set gcells      [$block getGCellGrid]
set grid_x      [$gcells getGridX]
set grid_y      [$gcells getGridY]
set gcell_pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} { lappend gcell_layers [[[ord::get_db] getTech] findLayer $name] }

set die_box [$block getDieArea]
set blocked_boxes [list [list [expr {[$die_box xMax] / 2}] [expr {[$die_box yMax] / 2}] [$die_box xMax] [$die_box yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box [$inst getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x0 y0 x1 y1} {
    foreach box $::blocked_boxes {
        lassign $box bx0 by0 bx1 by1
        set bx0 [expr {$bx0 - $::gcell_pitch}]
        set by0 [expr {$by0 - $::gcell_pitch}]
        set bx1 [expr {$bx1 + $::gcell_pitch}]
        set by1 [expr {$by1 + $::gcell_pitch}]
        if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} { return 1 }
    }
    return 0
}

proc tightest_gcell {x0 y0 x1 y1} {
    set best {0 0 0 - 0 0}
    for {set i 0} {$i < [llength $::grid_x] - 1} {incr i} {
        set gx  [lindex $::grid_x $i]
        set gx1 [lindex $::grid_x [expr {$i + 1}]]
        if {$gx1 <= $x0 || $gx >= $x1} continue
        for {set j 0} {$j < [llength $::grid_y] - 1} {incr j} {
            set gy  [lindex $::grid_y $j]
            set gy1 [lindex $::grid_y [expr {$j + 1}]]
            if {$gy1 <= $y0 || $gy >= $y1 || [blocked $gx $gy $gx1 $gy1]} continue
            foreach layer $::gcell_layers {
                set capacity [$::gcells getCapacity $layer $i $j]
                if {$capacity <= 0} continue
                set usage [$::gcells getUsage $layer $i $j]
                set ratio [expr {$usage / double($capacity)}]
                if {$ratio > [lindex $best 0] || ($ratio == [lindex $best 0] && $usage > [lindex $best 4])} {
                    set best [list $ratio $gx $gy [$layer getName] $usage $capacity]
                }
            }
        }
    }
    return $best
}

set gcell_report [open $reports/gcells.rpt w]
puts $gcell_report [format "%-22s %10s %10s %-8s %6s %9s %7s" region x_um y_um layer usage capacity ratio]
proc report_gcell {name x0 y0 x1 y1} {
    lassign [tightest_gcell $x0 $y0 $x1 $y1] ratio gx gy layer usage capacity
    puts $::gcell_report [format "%-22s %10.1f %10.1f %-8s %6.0f %9.0f %7.2f" $name \
        [expr {$gx / double($::dbu)}] [expr {$gy / double($::dbu)}] $layer $usage $capacity $ratio]
}

report_gcell die 0 0 [$die_box xMax] [$die_box yMax]
set south_top    [tcl::mathfunc::min {*}[lmap box $banks { $box yMax }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $banks { $box yMin }]]
report_gcell street $low_x $south_top $high_x $north_bottom
foreach {row row_y0 row_y1} [list south $low_y $south_top north $north_bottom $high_y] {
    set gap_x0 [tcl::mathfunc::min {*}[lmap box $banks { expr {[$box yMin] >= $row_y0 && [$box yMax] <= $row_y1 ? [$box xMax] : 1e12} }]]
    set gap_x1 [tcl::mathfunc::max {*}[lmap box $banks { expr {[$box yMin] >= $row_y0 && [$box yMax] <= $row_y1 ? [$box xMin] : -1} }]]
    report_gcell "gap, $row row" $gap_x0 $row_y0 $gap_x1 $row_y1
}

set corner_window [expr {round($gcell_corner_window * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set box  [$inst getBBox]
    set kind [expr {[string match $line_bank_pattern [$inst getName]] ? "line" : "DEM"}]
    set bank "$kind bank [regexp -inline {\d+} [$inst getName]]"
    foreach {corner cx cy} [list SW [$box xMin] [$box yMin] SE [$box xMax] [$box yMin] \
                                 NW [$box xMin] [$box yMax] NE [$box xMax] [$box yMax]] {
        report_gcell "$bank $corner" [expr {$cx - $corner_window}] [expr {$cy - $corner_window}] \
            [expr {$cx + $corner_window}] [expr {$cy + $corner_window}]
    }
}
close $gcell_report

# Usage against capacity of every free gcell, the fullest of its layers, for
# the congestion map; gcells next to an SRAM or the notch are marked blocked.
set gcell_map [open $reports/gcells.csv w]
puts $gcell_map "x_um,y_um,ratio"
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set gx  [lindex $grid_x $i]
    set gx1 [lindex $grid_x [expr {$i + 1}]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set gy  [lindex $grid_y $j]
        set gy1 [lindex $grid_y [expr {$j + 1}]]
        set ratio -1
        if {![blocked $gx $gy $gx1 $gy1]} {
            set ratio 0.0
            foreach layer $gcell_layers {
                set capacity [$gcells getCapacity $layer $i $j]
                if {$capacity > 0} {
                    set ratio [expr {max($ratio, [$gcells getUsage $layer $i $j] / double($capacity))}]
                }
            }
        }
        puts $gcell_map [format "%.1f,%.1f,%.3f" [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $ratio]
    }
}
close $gcell_map

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set summary [open $reports/judgement.rpt w]
puts $summary [format "%-28s %8d" "overflow, tracks"              $overflow_total]
puts $summary [format "%-28s %8d" "overflow among banks, tracks"  $overflow_banks]
puts $summary [format "%-28s %8.3f" "setup WNS, ns"               $worst_setup]
puts $summary [format "%-28s %8.3f" "hold WNS, ns"                $worst_hold]
close $summary
puts "global route: overflow $overflow_total tracks, $overflow_banks among the banks, setup $worst_setup ns, hold $worst_hold ns"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Detailed routing starts only on a clean global route with timing within
# reach, so a hopeless database never costs a full route.
if {$overflow_total > 0 || $worst_setup < $route_setup_limit} {
    save_stage route_global
    error "global route not ready for detailed routing: overflow $overflow_total, setup $worst_setup ns"
}

detailed_route -output_drc $reports/drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Branch balance on extracted wires
# ---------------------------------------------------------------------------

# The clock tree stage balances the taps on estimates, and the routed west
# arm came out about 0.2 ns ahead of the street. Each tap and SRAM branch is
# evened out again on extracted wires, by whole delay buffers at its input,
# and the buffers are routed in place.
set branch_report [open $reports/branches.rpt w]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    set taps {}
    foreach cell [get_cells clk_tap_*] {
        if {![string match *_delay* [get_full_name $cell]]} { lappend taps [get_full_name $cell] }
    }
    set latest 0.0
    foreach tap $taps {
        set latest [expr {max($latest, [mean_arrival $tap])}]
    }
    set counts {}
    foreach tap $taps {
        lappend counts $tap [expr {int(round(($latest - [mean_arrival $tap]) / $balance_step))}]
    }
    foreach pattern {clk_sram_line* clk_sram_dem*} {
        foreach cell [get_cells $pattern] {
            set branch [get_full_name $cell]
            if {[string match *_delay* $branch]} continue
            set early [expr {$latest - $sram_clock_advance - [mean_arrival $branch]}]
            lappend counts $branch [expr {int(round($early / $balance_step))}]
        }
    }
    foreach {branch count} $counts {
        puts $branch_report [format "round %d  %-30s mean %.3f ns  latest %.3f ns  %2d buffers" \
                                 $round $branch [mean_arrival $branch] $latest [expr {max($count, 0)}]]
    }
    if {![llength [lmap {branch count} $counts { if {$count > 0} { set branch } else continue }]]} break

    global_route -start_incremental
    foreach {branch count} $counts {
        if {$count > 0} { delay_branch $branch $count }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}
close $branch_report

# Hold and setup on extracted wires, routed again where cells change
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
check_antennas -report_file $reports/antenna.rpt

# ---------------------------------------------------------------------------
# Save and report
# ---------------------------------------------------------------------------

save_stage route
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage route
