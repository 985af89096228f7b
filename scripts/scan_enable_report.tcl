# ===========================================================================
# scan_enable_report.tcl -- the scan_en net of the routed design, one corner
# ===========================================================================
#
# Walks the net from the scan_en port through its buffers and inverters to
# every load, and times it in the capture mode from the corner's own
# parasitics: the cells and levels of the tree, and the delay from the port
# to each load, with the worst setup and hold slack at the loads of each
# clock. Fails if the walk finds no load or a load that no path reaches.

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner   $::env(REPORT_CORNER)
set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/$design.capture.sdc"}]
set output   [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build_dir/final/scan_enable_$corner.txt"}]

open_corners final [list $corner]
load_clocked_constraints
read_spef $build_dir/final/$design.$corner.spef

set block [ord::get_db_block]

# Loads and tree cells, with the number of cells between the port and each load
set tree_cells 0
set loads {}
proc walk {net level} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr ::tree_cells
            set out [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]
            walk [[$inst findITerm $out] getNet] [expr {$level + 1}]
        } else {
            lappend ::loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $level]
        }
    }
}
walk [[$block findBTerm scan_en] getNet] 0
if {![llength $loads]} { error "scan_en reaches no load" }

# Delay from the port to each load, and slack by clock, from the timed paths
set failures 0
set delays {}
set slack [dict create]
foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 2 -unique_paths_to_endpoint]
    foreach end $ends {
        set points [get_property $end points]
        set first  [get_property [lindex $points 0] arrival]
        set last   [get_property [lindex $points end] arrival]
        if {$delay eq "max"} { lappend delays [expr {$last - $first}] }
        set clock [get_name [get_property $end endpoint_clock]]
        set key   $delay/$clock
        set value [get_property $end slack]
        if {![dict exists $slack $key] || $value < [dict get $slack $key]} { dict set slack $key $value }
    }
}
set reached [llength [lsort -unique [lmap end [find_timing_paths -from [get_ports scan_en] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] { get_full_name [get_property $end endpoint] }]]]

if {$reached != [llength $loads]} {
    puts "SCAN_EN FAIL: [expr {[llength $loads] - $reached}] of [llength $loads] loads are reached by no timed path"
    exit 1
}

set levels [lmap load $loads { lindex $load 1 }]
set report [open $output w]
puts $report "scan_en in the capture mode at the $corner corner, $design"
puts $report [format "loads                   %d" [llength $loads]]
puts $report [format "loads reached by paths  %d" $reached]
puts $report [format "tree cells              %d" $tree_cells]
puts $report [format "cells to a load         %d to %d" [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
puts $report [format "port to load, ns        %.3f to %.3f" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
foreach key [lsort [dict keys $slack]] {
    puts $report [format "worst slack %-11s %.3f ns" $key [dict get $slack $key]]
}
close $report
puts "SCAN_EN $corner: [llength $loads] loads, $tree_cells cells, port to load [format %.3f [tcl::mathfunc::min {*}$delays]] to [format %.3f [tcl::mathfunc::max {*}$delays]] ns"
