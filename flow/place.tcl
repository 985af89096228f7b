# ===========================================================================
# place.tcl -- timing-driven placement, scan stitch and repair
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage grid
file mkdir $build_dir/place

# Flops without a reset have their reset pin on a tie cell, and each such pin
# gets a tie cell of its own beside it, as do the SRAMs' constant pins.
foreach tie $tie_cells {
    repair_tie_fanout -separation 0 $tie
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The registers that take each input from its pin, or drive each output pin,
# are held in a strip inside their interface's pins, so that the port budget
# is spent outside the block and not on wires within it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc port_registers {bterm} {
    set found {}
    set seen  {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets  [list [$bterm getNet]]
    for {set level 0} {$level < $::port_register_levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne ($input ? "INPUT" : "OUTPUT")} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                    if {[$other getIoType] ne ($input ? "OUTPUT" : "INPUT")} continue
                    if {[dict exists $seen [$other_net getName]]} continue
                    dict set seen [$other_net getName] 1
                    lappend next $other_net
                }
            }
        }
        set nets $next
    }
    dict values $found
}

# Each strip runs along the interface's pins, as deep into the core as the
# settings say and a margin past the first and last pin.
set depth  [expr {round($port_register_depth * $dbu)}]
set margin [expr {round($port_register_margin * $dbu)}]
set core   [$block getCoreArea]
set half   [expr {round($die_size / 2.0 * $dbu)}]
set notch_edge [expr {$half - round($core_margin * $dbu)}]
foreach {interface patterns} $port_register_interfaces {
    set registers {}
    set boxes {}
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        set registers [concat $registers [port_registers $bterm]]
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$x <= [$core xMin]} {
            set side west
        } elseif {$y <= [$core yMin]} {
            set side south
        } elseif {$x >= $half - $dbu && $y >= $half} {
            set side notch_west
        } else {
            set side notch_south
        }
        if {[dict exists $boxes $side]} {
            lassign [dict get $boxes $side] low high
            dict set boxes $side [list [expr {min($low, $side in {west notch_west} ? $y : $x)}] \
                                       [expr {max($high, $side in {west notch_west} ? $y : $x)}]]
        } else {
            set along [expr {$side in {west notch_west} ? $y : $x}]
            dict set boxes $side [list $along $along]
        }
    }
    set region [odb::dbRegion_create $block "port_$interface"]
    $region setRegionType INCLUSIVE
    dict for {side span} $boxes {
        lassign $span low high
        set low  [expr {$low - $margin}]
        set high [expr {$high + $margin}]
        switch $side {
            west        { odb::dbBox_create $region [$core xMin] $low [expr {[$core xMin] + $depth}] $high }
            south       { odb::dbBox_create $region $low [$core yMin] $high [expr {[$core yMin] + $depth}] }
            notch_west  { odb::dbBox_create $region [expr {$half - $depth}] $low $notch_edge $high }
            notch_south { odb::dbBox_create $region $low [expr {$half - $depth}] $high $notch_edge }
        }
    }
    set group [odb::dbGroup_create $region "port_$interface"]
    set count 0
    foreach inst [lsort -unique $registers] {
        $group addInst $inst
        incr count
    }
    puts "port registers: $interface $count in [dict keys $boxes]"
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The chains follow the placement, so they are stitched after a first pass
# and the placer then settles the scan wires.
source [file join [file dirname [info script]] scan_stitch.tcl]
write_def $build_dir/place/stitched.def

global_placement -timing_driven -incremental -density $place_density

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable_tree.tcl]

estimate_parasitics -placement

# scan_en and test_mode are constant in the mode, and repair would leave
# their nets unbuffered, though they reach every flop. Their case analysis
# is lifted for the repair and restored with the constraints after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $sdc_file
hold_scan_enable_tree

detailed_placement
improve_placement
check_placement -verbose

# The port regions serve the placement alone. They are dissolved once the
# cells are legal, so that buffers of later repairs may stand beside the
# port registers, which no longer move far.
foreach group [$block getGroups] {
    if {![string match port_* [$group getName]]} continue
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Save and report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
save_stage place
report_stage place
report_congestion place
