# ===========================================================================
# common.tcl -- loading, saving and reporting of layout stages
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

proc load_views {} {
    read_lef $::tech_lef
    foreach lef $::lef_files { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc load_constraints {} {
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc open_stage {stage} {
    load_views
    read_db $::build_dir/$stage/$::design.odb
    load_constraints
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db  $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
    write_verilog $::build_dir/$stage/$::design.v
}

# Timing by path group, with bank_to_tap on its own, and design figures
proc report_stage {stage {mode ""}} {
    set dir [file join $::build_dir $stage reports {*}$mode]
    file mkdir $dir
    report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $dir/groups.rpt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $dir/setup.rpt
    report_checks -path_delay max -path_group bank_to_tap -group_path_count 10 -fields {slew cap fanout} -digits 3 > $dir/bank_to_tap.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $dir/hold.rpt
    report_wns -digits 3 > $dir/wns.rpt
    report_tns -digits 3 > $dir/tns.rpt
    report_worst_slack -min -digits 3 > $dir/hold_wns.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
    report_design_area > $dir/area.rpt
    report_groups $dir/summary.rpt
}

# Worst slack, total negative slack and failing ends of each path group
proc report_groups {file} {
    set channel [open $file w]
    puts $channel [format "%-14s %6s %10s %10s %8s" group delay wns_ns tns_ns failing]
    foreach delay {max min} {
        foreach group {bank_to_tap clk reg_clk asynchronous {path delay}} {
            set ends [find_timing_paths -path_delay $delay -path_group [list $group] \
                          -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $ends]} continue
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
            puts $channel [format "%-14s %6s %10.3f %10.3f %8d" [string map {" " _} $group] $delay $worst $total $failing]
        }
    }
    close $channel
}

# Global routing after the stage is saved, for the overflow figures alone
proc report_congestion {stage} {
    set dir $::build_dir/$stage/reports
    file mkdir $dir
    global_route -allow_congestion -congestion_report_file $dir/congestion.rpt -verbose
}
