# ===========================================================================
# views.tcl -- abstract and timing view of one corner
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

# One corner alone in the session: with both loaded, the fast view took the
# slow corner's clock-to-output and would hide hold misses at the top.
open_corners final [list $corner]

# The views are timed from the hand-off constraints, less the ports' driving
# cells, which would otherwise be counted into every arc.
set mode        [lindex [split [file tail $sdc_file] .] 1]
set handoff_sdc $build_dir/handoff/$design.$mode.sdc
set view_sdc    $views/sdc/$design.$mode.no_driver.sdc
file mkdir [file dirname $view_sdc]
set source [open $handoff_sdc r]
set target [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $target $line }
}
close $source
close $target

# The loads are set ahead of the parasitics, since a load set after them is
# not timed until they are read again.
read_sdc $view_sdc
read_spef $build_dir/final/$design.$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------

if {$corner eq "slow"} {
    foreach mode_name $modes {
        file copy -force $build_dir/handoff/$design.$mode_name.sdc $views
    }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.raw.lef

    # The notch belongs to the compressor. Its routing obstructions only keep
    # this block's own wires out, so the abstract drops every obstruction that
    # lies in it, and the top can route and place there freely.
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set notch {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box   [$blockage getBBox]
        set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

    set source [open $views/$design.raw.lef r]
    set lines  [split [read $source] \n]
    close $source

    # Pin shapes by layer, grown by the clearance that the top's wire to a
    # pin needs. The abstract's merged obstructions cover the pins on their
    # own layer, which would leave them without access, so they are cut back.
    set pin_clearance 0.5
    set pin_boxes [dict create]
    set in_pin 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} { set in_pin 1 }
        if {[regexp {^\s*END\s+\S} $line] && $in_pin} { set in_pin 0 }
        if {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set pin_layer $layer }
        if {$in_pin && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
            dict lappend pin_boxes $pin_layer [list [expr {$x0 - $pin_clearance}] [expr {$y0 - $pin_clearance}] \
                                                   [expr {$x1 + $pin_clearance}] [expr {$y1 + $pin_clearance}]]
        }
    }

    # A rectangle less one box, as up to four rectangles
    proc cut_box {rect box} {
        lassign $rect x0 y0 x1 y1
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} { return [list $rect] }
        set parts {}
        if {$bx0 > $x0} { lappend parts [list $x0 $y0 $bx0 $y1] }
        if {$bx1 < $x1} { lappend parts [list $bx1 $y0 $x1 $y1] }
        set cx0 [expr {max($x0, $bx0)}]
        set cx1 [expr {min($x1, $bx1)}]
        if {$by0 > $y0} { lappend parts [list $cx0 $y0 $cx1 $by0] }
        if {$by1 < $y1} { lappend parts [list $cx0 $by1 $cx1 $y1] }
        return $parts
    }

    set target [open $views/$design.lef w]
    set in_obstruction 0
    set dropped 0
    set cleared 0
    set obstruction_layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set obstruction_layer $layer }
        if {$in_obstruction && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> indent x0 y0 x1 y1]} {
            # Rectangles that reach into the notch are cut back to the L.
            set parts [list [list $x0 $y0 $x1 $y1]]
            if {$x1 > $notch_x0 && $y1 > $notch_y0} {
                set parts {}
                if {$x0 < $notch_x0} { lappend parts [list $x0 $y0 [expr {min($x1, $notch_x0)}] $y1] }
                if {$y0 < $notch_y0} { lappend parts [list [expr {max($x0, $notch_x0)}] $y0 $x1 [expr {min($y1, $notch_y0)}]] }
                incr dropped
            }
            if {[dict exists $pin_boxes $obstruction_layer]} {
                foreach box [dict get $pin_boxes $obstruction_layer] {
                    set kept {}
                    foreach part $parts { lappend kept {*}[cut_box $part $box] }
                    if {[llength $kept] != [llength $parts] || $kept ne $parts} { incr cleared }
                    set parts $kept
                }
            }
            foreach part $parts {
                puts $target [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$part]
            }
            continue
        }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        puts $target $line
    }
    close $target
    file delete $views/$design.raw.lef
    puts "abstract: $dropped obstruction rectangles cut back out of the notch, $cleared cuts clear of the pins"
}
