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
# Memory self-test collars
# ---------------------------------------------------------------------------

# A collar drives its SRAM's BIST pins from registers and compares the
# capture register at the read-data pins, so it stands in a strip along the
# pin edge, behind the rows that the capture registers take. The pin edge
# is the side of the SRAM nearest its A_DOUT pins, so the strip follows the
# orientation.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round(($macro_halo_y + $collar_strip_offset) * $dbu)}]
set strip  [expr {round($collar_strip_depth * $dbu)}]
set collars 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set name [$inst getName]
    set bank [regexp -all -inline {\d+} $name]
    set macro [expr {[string match $dem_bank_pattern $name] ? 4 + $bank : $bank}]
    set box [$inst getBBox]
    lassign [[$inst findITerm {A_DOUT[0]}] getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set low  [expr {[$box yMin] - $halo_y - $strip}]
        set high [expr {[$box yMin] - $halo_y}]
        set edge south
    } else {
        set low  [expr {[$box yMax] + $halo_y}]
        set high [expr {[$box yMax] + $halo_y + $strip}]
        set edge north
    }
    set region [odb::dbRegion_create $block "collar_$macro"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$box xMin] - $halo_x}] $low [expr {[$box xMax] + $halo_x}] $high
    set group [odb::dbGroup_create $region "collar_$macro"]
    set count 0
    foreach cell [get_cells [format $collar_pattern $macro]] {
        $group addInst [$block findInst [get_full_name $cell]]
        incr count
    }
    if {$count == 0} { error "collar $macro of $name has no cells" }
    puts "collar $macro: $count cells along the $edge edge of $name"
    incr collars
}
if {$collars != 6} { error "placed $collars of six collars" }

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The self-test sequencer feeds the register file and all six collars. Left
# free, the collars would pull it to the middle of the die, so it is placed
# in a square about the register file, where the first pass put that.
set file_x {}
set file_y {}
foreach cell [get_cells $register_file_pattern] {
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    lappend file_x $x
    lappend file_y $y
}
if {![llength $file_x]} { error "no cell matches $register_file_pattern" }
set middle [expr {[llength $file_x] / 2}]
set centre_x [lindex [lsort -integer $file_x] $middle]
set centre_y [lindex [lsort -integer $file_y] $middle]
set half_size [expr {round($mbist_ctrl_region_size / 2.0 * $dbu)}]
set region [odb::dbRegion_create $block mbist_ctrl]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half_size}] [expr {$centre_y - $half_size}] \
    [expr {$centre_x + $half_size}] [expr {$centre_y + $half_size}]
set group [odb::dbGroup_create $region mbist_ctrl]
set count 0
foreach cell [get_cells $mbist_ctrl_pattern] {
    $group addInst [$block findInst [get_full_name $cell]]
    incr count
}
if {$count == 0} { error "no cell matches $mbist_ctrl_pattern" }
puts [format "self-test sequencer: %d cells about the register file at %.1f %.1f" \
          $count [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Spare groups and the revision field's place, both fixed before the
# incremental pass, which places the rest around them
source [file join [file dirname [info script]] spare_cells.tcl]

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

# The regions serve the placement alone. They are dissolved once the cells
# are legal, so that buffers of later repairs may stand beside the port
# registers and the collars, which no longer move far.
foreach group [$block getGroups] {
    if {![string match port_* [$group getName]] && ![string match collar_* [$group getName]] &&
        [$group getName] ne "mbist_ctrl"} continue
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
