# ===========================================================================
# spare_cells.tcl -- spare cell groups and the revision field's place
# ===========================================================================
#
# Sourced by place.tcl after the first global placement, ahead of the scan
# stitch, which takes the spare flops into the chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {microns} { expr {round($microns * $::dbu)} }

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------

# Row segments by their lower edge, each with its span, orientation and site
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_levels [lsort -integer [dict keys $rows]]

# Macro halos, with the capture rows and the collar strip in front of each
# SRAM's pin edge
set keepouts {}
set halo_x [dbu $macro_halo_x]
set halo_y [dbu $macro_halo_y]
set pin_edge [dbu $spare_pin_edge_depth]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low  [expr {[$box yMin] - $halo_y}]
    set high [expr {[$box yMax] + $halo_y}]
    lassign [[$inst findITerm {A_DOUT[0]}] getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set low [expr {[$box yMin] - $pin_edge}]
    } else {
        set high [expr {[$box yMax] + $pin_edge}]
    }
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] $low [expr {[$box xMax] + $halo_x}] $high]
}

# Every blockage: the notch and the keep-outs at its corners
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The channels between the banks of a row, which have no rows, and their
# mouths as far into the street as the pin edges' keep-out
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        if {$gap <= 0 || $gap > 2 * $pin_edge} continue
        if {[$east yMin] != [$west yMin] || [$east yMax] != [$west yMax]} continue
        lappend keepouts [list [$west xMax] [expr {[$west yMin] - $pin_edge}] [$east xMin] [expr {[$west yMax] + $pin_edge}]]
    }
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# The left edge on the site grid of the segment that holds x to x + width
# on row y, or an empty string
proc row_fit {y x width} {
    if {![dict exists $::rows $y]} { return "" }
    foreach segment [dict get $::rows $y] {
        lassign $segment low high orient site
        set snapped [expr {$low + (($x - $low + $site / 2) / $site) * $site}]
        if {$snapped >= $low && $snapped + $width <= $high} { return [list $snapped $orient] }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Free places
# ---------------------------------------------------------------------------

# The free place nearest a point for a block of cells on adjacent rows,
# searched outward in steps of two row heights. Returns the lowest row's y
# and the common left edge with each row's orientation, or an empty list
# when none lies within the distance.
set taken {}
proc free_place {x y width row_count distance} {
    set step    [expr {$::row_height * 2}]
    set reach   [expr {round($distance / double($step))}]
    set clear   [dbu $::spare_group_clearance]
    set height  [expr {$row_count * $::row_height}]
    set options {}
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set dx [expr {$i * $step}]
            set dy [expr {$j * $step}]
            if {hypot($dx, $dy) > $reach * $step} continue
            lappend options [list [expr {hypot($dx, $dy)}] [expr {$x + $dx - $width / 2}] [expr {$y + $dy - $height / 2}]]
        }
    }
    foreach option [lsort -real -index 0 $options] {
        lassign $option distance left bottom
        set level [lsearch -sorted -integer -bisect $::row_levels $bottom]
        if {$level < 0 || $level + $row_count > [llength $::row_levels]} continue
        set low_y [lindex $::row_levels $level]
        if {[lindex $::row_levels [expr {$level + $row_count - 1}]] - $low_y != $height - $::row_height} continue
        set first [row_fit $low_y $left $width]
        if {$first eq ""} continue
        set left [lindex $first 0]
        set orients {}
        for {set row 0} {$row < $row_count} {incr row} {
            set fit [row_fit [expr {$low_y + $row * $::row_height}] $left $width]
            if {$fit eq "" || [lindex $fit 0] != $left} break
            lappend orients [lindex $fit 1]
        }
        if {[llength $orients] != $row_count} continue
        set box [list $left $low_y [expr {$left + $width}] [expr {$low_y + $height}]]
        if {[overlaps $box $::keepouts]} continue
        set grown [list [expr {$left - $clear}] [expr {$low_y - $clear}] \
                        [expr {$left + $width + $clear}] [expr {$low_y + $height + $clear}]]
        if {[overlaps $grown $::taken]} continue
        lappend ::taken $box
        return [list $low_y $left $orients]
    }
    return {}
}

# Cells left to right, row by row, each row filled to the block's width
proc place_block {insts place width} {
    lassign $place low_y left orients
    set row 0
    set x $left
    set y $low_y
    set orient [lindex $orients 0]
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $left + $width} {
            incr row
            if {$row >= [llength $orients]} { error "[$inst getName] does not fit its block" }
            set x $left
            set y [expr {$low_y + $row * $::row_height}]
            set orient [lindex $orients $row]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x $cell_width
    }
}

# Width of a block on the given rows, with room for the cells that do not
# split evenly, such as the flops
proc block_width {masters row_count} {
    set total 0
    set widest 0
    foreach master $masters {
        incr total [$master getWidth]
        set widest [expr {max($widest, [$master getWidth])}]
    }
    set width [expr {($total + $row_count - 1) / $row_count}]
    while {![fits $masters $width $row_count]} { incr width [$::block getDefUnits] }
    return $width
}

proc fits {masters width row_count} {
    set row 0
    set used 0
    foreach master $masters {
        if {$used + [$master getWidth] > $width} {
            incr row
            set used 0
        }
        incr used [$master getWidth]
    }
    expr {$row < $row_count}
}

proc centre_of_cells {pattern} {
    set xs {}
    set ys {}
    foreach cell [get_cells $pattern] {
        set box [[$::block findInst [get_full_name $cell]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { error "no cell matches $pattern" }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# ---------------------------------------------------------------------------
# Revision field
# ---------------------------------------------------------------------------

# The sixteen tie cells stand together where the first placement put the
# read multiplexer that takes their bits, each bit's cell beside its
# opposite, and are fixed there.
set loads_x {}
set loads_y {}
set revision {}
for {set bit 0} {$bit < 8} {incr bit} {
    set drive    [$block findInst "u_reg_port.u_reg_file.u_revision.u_drive_$bit"]
    set opposite [$block findInst "u_reg_port.u_reg_file.u_revision.u_opposite_$bit"]
    if {$drive eq "NULL" || $opposite eq "NULL"} { error "revision bit $bit lacks a tie cell" }
    lappend revision $drive $opposite
    set net [[$drive findITerm [expr {$bit == 0 ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL"} { error "revision bit $bit has no net" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads_x $x
        lappend loads_y $y
    }
}
set middle   [expr {[llength $loads_x] / 2}]
set target_x [lindex [lsort -integer $loads_x] $middle]
set target_y [lindex [lsort -integer $loads_y] $middle]
set revision_width [block_width [lmap inst $revision { $inst getMaster }] 2]
set place [free_place $target_x $target_y $revision_width 2 [dbu $spare_search_distance]]
if {![llength $place]} { error "no place for the revision cells" }
place_block $revision $place $revision_width
puts [format "revision cells at %.1f %.1f, %d loads about %.1f %.1f" [um [lindex $place 1]] [um [lindex $place 0]] \
          [llength $loads_x] [um $target_x] [um $target_y]]

# ---------------------------------------------------------------------------
# Group targets
# ---------------------------------------------------------------------------

# Grid points over the core of the L, then one beside each control unit
# and one among the reg_clk flops
set core  [$block getCoreArea]
set pitch [dbu $spare_group_pitch]
set notch_low [dbu [expr {$die_size / 2.0 - $core_margin}]]
# Grid groups carry flops in a checkerboard, the other groups all of theirs.
set targets {}
set row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set column 0
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {$x <= $notch_low || $y <= $notch_low} {
            lappend targets [list grid clk $x $y [lindex $spare_grid_flops [expr {($row + $column) % 2}]]]
        }
        incr column
    }
    incr row
}
foreach {unit pattern} $spare_units {
    lappend targets [list $unit clk {*}[centre_of_cells $pattern] $spare_unit_flops]
}

# Flops by clock port: the clock nets are still the ports' own, so the
# free-running flops of a domain sit on its port's net.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] reg_clk [[$block findBTerm reg_clk] getNet]]

# The placer has buffered the reset nets already. A reset net's root is the
# first cell behind it that is neither a buffer nor an inverter.
proc reset_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

# A domain's synchronized reset is the root that most of its free-running
# flops take. Each spare flop shares the reset net of the nearest of them.
set reset_flops [dict create]
dict for {clock net} $clock_nets {
    set counts [dict create]
    set flops {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset eq "NULL"} continue
        set root [reset_root $reset]
        dict incr counts $root
        lassign [$iterm getAvgXY] found x y
        lappend flops [list $root $x $y $reset]
        lappend xs $x
        lappend ys $y
    }
    set best ""
    set most 0
    dict for {root count} $counts {
        if {$count > $most} {
            set best $root
            set most $count
        }
    }
    if {$best eq ""} { error "no reset on the flops of $clock" }
    dict set reset_flops $clock [lmap flop $flops { if {[lindex $flop 0] ne $best} continue; lrange $flop 1 3 }]
    puts "spare flops on $clock take the reset behind $best ($most of [llength $flops] free-running flops)"
    if {$clock eq "reg_clk"} {
        set middle [expr {[llength $xs] / 2}]
        lappend targets [list reg_clk reg_clk [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] \
                             $spare_unit_flops]
    }
}

proc nearest_reset {clock x y} {
    set best ""
    set distance 1e18
    foreach flop [dict get $::reset_flops $clock] {
        lassign $flop flop_x flop_y net
        set d [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set tie_master [$db findMaster $spare_tie_cell]
set group_masters {}
foreach {kind cell count} $spare_kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    for {set k 0} {$k < $count} {incr k} { lappend group_masters $master }
}
set tied 0
foreach {kind cell count} $spare_kinds {
    if {$kind eq "diode"} continue
    set master [$db findMaster $cell]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {$kind eq "flop" && [$mterm getName] ne "D"} continue
        incr tied $count
    }
}
set tie_count [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set k 0} {$k < $tie_count} {incr k} { lappend group_masters $tie_master }
set width [block_width $group_masters $spare_group_rows]

set enable_net [[$block findBTerm scan_en] getNet]
set number 0
set dropped 0
set held_cells {}
set held_nets  {}
foreach target $targets {
    lassign $target purpose clock x y flop_count
    set place [free_place $x $y $width $spare_group_rows [dbu $spare_search_distance]]
    if {![llength $place]} {
        if {$purpose ne "grid"} { error "no place for the $purpose group" }
        incr dropped
        continue
    }
    set prefix [format "spare_g%03d" $number]

    # Cells, ties last
    set insts {}
    set loads {}
    foreach {kind cell count} $spare_kinds {
        if {$kind eq "flop"} { set count $flop_count }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_${kind}_$k"]
            lappend insts $inst
            if {$kind eq "diode"} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind ne "flop" || $pin eq "D"} { lappend loads $iterm }
            }
            if {$kind eq "flop"} {
                [$inst findITerm CLK]     connect [dict get $clock_nets $clock]
                [$inst findITerm RESET_B] connect [nearest_reset $clock $x $y]
                [$inst findITerm SCE]     connect $enable_net
            } else {
                lappend held_cells $inst
            }
        }
    }
    for {set k 0} {$k < $tie_count} {incr k} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$k"]
        set net [odb::dbNet_create $block "${prefix}_low_$k"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $loads [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend insts $tie
        lappend held_cells $tie
        lappend held_nets $net
    }
    place_block $insts $place $width
    puts [format "%s %-13s %-7s %d flops at %7.1f %7.1f" $prefix $purpose $clock $flop_count [um [lindex $place 1]] [um [lindex $place 0]]]
    incr number
}
puts "spare groups: $number placed, $dropped grid points without a free place within $spare_search_distance um"

# Gates, diodes and ties are held now. The flops stay free until the scan
# stitch, the scan_en tree and the clock tree with its repairs have
# connected them, since a held cell refuses those edits.
set_dont_touch [lmap inst $held_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net $held_nets { get_nets [$net getName] }]
global_connect
