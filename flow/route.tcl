# ===========================================================================
# route.tcl -- global route, congestion and antennas, detailed route
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners cts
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
