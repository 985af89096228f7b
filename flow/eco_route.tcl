# ===========================================================================
# eco_route.tcl -- route the changed nets of revision 0x02 alone
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# A scratch session from the edited DEF. The router moves neighbouring wires
# and clock trunks when it repairs, whatever their type or hold, so every
# net but the changed ones becomes special wiring here, which it must route
# around and cannot move. Only the changed nets' wires leave this session.
read_lef $tech_lef
foreach lef $lef_files { read_lef $lef }
read_def $eco_dir/edit/$design.def

set block [ord::get_db_block]
set route $eco_dir/route
set reports $route/reports
file mkdir $reports

set changed {}
set channel [open $eco_dir/changed_nets.txt r]
while {[gets $channel name] >= 0} { dict set changed $name 1 }
close $channel

# A pin that the router found shut in by a neighbour's wire in an earlier
# round (its DRT-0073) frees the nets whose Metal1 or Metal2 shapes, or Via1
# cuts, cover it; those nets are routed again with the changed ones.
set path_itr  [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set path_part [odb::dbWirePathShape]
set freed {}
set blocked_file $route/blocked_pins.txt
set blocked {}
if {[file exists $blocked_file]} {
    set channel [open $blocked_file r]
    while {[gets $channel line] >= 0} {
        lassign [split $line /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "ECO ROUTE: no cell $inst_name" }
        lappend blocked [[$inst findITerm $pin_name] getBBox]
    }
    close $channel
}
foreach net [$block getNets] {
    if {![llength $blocked] || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_part]} {
            set shape [$path_part cget -shape]
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
            if {[$layer getName] ni {Metal1 Metal2}} continue
            foreach box $blocked {
                if {[$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax] ||
                    [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
                dict set freed [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $freed] {
    dict set changed $name 1
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set channel [open $route/freed_nets.txt w]
foreach name [lsort [dict keys $freed]] { puts $channel $name }
close $channel

# ---------------------------------------------------------------------------
# Unchanged wires held as special wiring
# ---------------------------------------------------------------------------

set decoder [odb::dbWireDecoder]
set held {}
set held_nets 0
set held_shapes 0
set held_patches 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_part]} {
            set shape [$path_part cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
    }

    # The path iterator leaves out the router's patches (RECT after a point),
    # so they are read with the decoder, on the layer of the point before them.
    $decoder begin $wire
    set layer ""
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 - 3 { set layer [$decoder getLayer] }
            4 { lassign [$decoder getPoint] x y }
            5 { lassign [$decoder getPoint_ext] x y }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 {
                lassign [$decoder getRect] x1 y1 x2 y2
                odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr held_shapes
                incr held_patches
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
    incr held_nets
}
puts "ECO ROUTE held $held_nets nets as special wiring, $held_shapes shapes ($held_patches patches); [dict size $changed] nets to route, [dict size $freed] of them freed for shut-in pins"

# ---------------------------------------------------------------------------
# Global and detailed route of the changed nets
# ---------------------------------------------------------------------------

set_routing_layers -signal $eco_routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Only the changed nets' wires leave this session, so the held copies go
# before the DEF is written (a patch of odd size is no valid special wire).
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $route/$design.def
