# ===========================================================================
# test_repair.tcl -- hold and removal repair in the capture mode
# ===========================================================================
#
# The clock tree stage repairs in the function mode, where scan_en and
# test_mode are held low. The capture mode times what that mode cannot see:
# scan_en to every scan flop and clock-gate test pin against both test
# clocks, and, with test_mode high, both resets straight to every reset pin,
# with removal against the test clock. Its hold and removal paths are
# repaired here to the flow's hold margin, in a session of its own, since a
# session holds the constraints of one mode.

source [file join [file dirname [info script]] backend.tcl]

set sdc_file constraints/$design.capture.sdc

open_corners cts
load_clocked_constraints
estimate_parasitics -placement
report_corners $build_dir/test_repair/reports/before

# The clock trees' buffers and gates keep the hold that the clock tree stage
# set on them, so their balance is not undone here.
repair_timing -hold -hold_margin $hold_margin

# Removal at the reset synchronizers' own flops, which take the raw reset a
# few cells from its port, read 0.161 ns on these estimates and 0.035 ns at
# the fast corner once routed, since their clock arrives after the mean
# that the budget counts from. Repair does not pad removal, so each reset
# pin under a wider margin gets a delay cell of its own.
set padded 0
for {set round 0} {$round < $removal_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -path_group asynchronous \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $removal_margin]
    if {![llength $ends]} break
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set cell [insert_buffer -buffer_cell $removal_delay_cell -load_pins [list $pin] \
                      -buffer_name removal_delay -net_name removal_delay_net]
        puts [format "removal: %-44s %.3f ns, delay cell [get_full_name $cell]" $pin [get_property $end slack]]
        incr padded
    }
    estimate_parasitics -placement
}
puts "removal: $padded delay cells"

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# The chains, the scan_en tree, the clock tree and its repairs have connected
# the spare flops, so they are held from here on like the other spare cells.
set spare_flops [get_cells spare_g*_flop_*]
if {![llength $spare_flops]} { error "no spare flops" }
foreach cell $spare_flops {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst getPlacementStatus] ne "FIRM"} { error "spare flop [$inst getName] is [$inst getPlacementStatus]" }
}
set_dont_touch $spare_flops
puts "spare flops held: [llength $spare_flops]"

# ---------------------------------------------------------------------------
# Save and report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
save_stage test_repair
report_stage test_repair capture
report_corners $build_dir/test_repair/reports/after
