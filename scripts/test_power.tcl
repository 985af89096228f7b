# ===========================================================================
# test_power.tcl -- power of the routed design from simulated activity
# ===========================================================================

source [file join [file dirname [info script]] .. flow backend.tcl]

set_thread_count [expr {[info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 4}]

set run_name      $::env(POWER_RUN)
set activity_file $::env(POWER_ACTIVITY)
set scope         $::env(POWER_SCOPE)
set report_file   $::env(POWER_REPORT)
set sram_view     [expr {[info exists ::env(POWER_SRAM_VIEW)] ? $::env(POWER_SRAM_VIEW) \
                             : "$sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib"}]

# ---------------------------------------------------------------------------
# Views, layout and constraints at the typical corner
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $lef_files { read_lef $lef }
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_view
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
} else {
    read_db $build_dir/final/$design.odb
}
load_clocked_constraints

# Unscaled extraction of the routed layout. The corner files are not read
# here because their wire capacitance is scaled for the slow or fast corner.
set spef $::env(POWER_SPEF)
read_spef $spef

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

read_saif -scope $scope $activity_file

set duration_ps 0
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
    if {[regexp {\(DURATION\s+([0-9.eE+]+)\)} $line -> duration_ps]} break
}
close $channel

# Pins of cells with a Liberty view whose activity was read, against all
# connected ones; supply pins are left out.
set pins      0
set annotated 0
set unread    {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin in {saif vcd user}} {
            incr annotated
        } else {
            dict incr unread $origin
        }
    }
}
set annotated_share [expr {100.0 * $annotated / max($pins, 1)}]

# ---------------------------------------------------------------------------
# Power by group
# ---------------------------------------------------------------------------

report_power -digits 6 > $report_file

# Each group holds internal, switching, leakage and total power in watts.
set result [sta::design_power [sta::cmd_scene]]
set groups {total sequential combinational clock macro pad}

puts [format "POWER %-14s %s at typical (1.20 V, 25 C)" run $run_name]
puts [format "POWER %-14s %s, %.3f us" activity $activity_file [expr {$duration_ps / 1.0e6}]]
puts [format "POWER %-14s %s" parasitics $spef]
puts [format "POWER %-14s %s" sram_view $sram_view]
puts [format "POWER %-14s %.1f %% of %d pins" annotated $annotated_share $pins]
dict for {origin count} $unread {
    puts [format "POWER %-14s %d pins %s" unread $count $origin]
}
puts [format "POWER %-14s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group [concat [lrange $groups 1 end] [lindex $groups 0]] {
    set index [lsearch $groups $group]
    lassign [lrange $result [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage total
    puts [format "POWER %-14s %12.3f %12.3f %12.3f %12.3f" $group \
              [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}

# A figure from mostly estimated activity says little about the run.
if {$annotated_share < 95.0} {
    puts "POWER FAIL: activity read for $annotated_share % of the pins, at least 95 % needed"
    exit 1
}
