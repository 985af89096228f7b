# ===========================================================================
# floorplan.tcl -- L-shaped outline, SRAMs, blockages and pins
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

load_views
read_verilog $build_dir/synth/$design.v
link_design $design
load_constraints

# The revision field's tie cells and nets are held from here on, since the
# tie repair at placement would give each load a new tie and remove these.
set revision_cells [get_cells $revision_pattern]
if {[llength $revision_cells] != 16} { error "[llength $revision_cells] revision cells, not 16" }
set_dont_touch $revision_cells
set_dont_touch [get_nets $revision_net_pattern]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set half      [expr {$die_size / 2.0}]
set core_low  $core_margin
set core_high [expr {$die_size - $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_low $core_low $core_high $core_high]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# Rows end one core margin short of the notch, so the core is the L.
set notch_core [dbu [expr {$half - $core_margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_core} continue
    set site    [$row getSite]
    set sites   [expr {($notch_core - [$box xMin]) / [$site getWidth]}]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# The notch is the compressor's: no cells, no wires on any layer.
set notch [list [dbu $half] [dbu $half] [dbu $die_size] [dbu $die_size]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Line banks stand in two rows about the street: banks 2 and 3 in the south
# row with their pins north, banks 0 and 1 in the north row with their pins
# south. The gap between banks 0 and 1 lies below the notch's inner corner,
# and carries the output pixels up to it.
set south_row_y  [expr {$core_low + $pin_channel}]
set north_row_y  [expr {$south_row_y + $sram_height + $street_height}]
set east_bank_x  [expr {$half + $gap_east_of_corner}]
set west_bank_x  [expr {$east_bank_x - $bank_gap - $sram_width}]

# The DEM banks are centred in the west arm with their pins facing each
# other, and the geometry between them.
set dem_x        [expr {($core_low + $half - $core_margin - $sram_width) / 2.0}]
set dem_low_y    [expr {$half + $dem_inset}]
set dem_high_y   [expr {$core_high - $sram_height - $dem_top_clearance}]

set bank_places [dict create \
    line0 [list $west_bank_x $north_row_y R0] \
    line1 [list $east_bank_x $north_row_y R0] \
    line2 [list $west_bank_x $south_row_y MX] \
    line3 [list $east_bank_x $south_row_y MX] \
    dem0  [list $dem_x $dem_low_y  MX] \
    dem1  [list $dem_x $dem_high_y R0]]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
proc on_rows {x y} {
    set x [expr {$::core_low + round(($x - $::core_low) / $::site_width) * $::site_width}]
    set y [expr {$::core_low + round(($y - $::core_low) / $::row_height) * $::row_height}]
    list $x $y
}

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set name    [$inst getName]
    set numbers [lsort -unique [regexp -all -inline {\d+} $name]]
    if {[llength $numbers] != 1} { error "SRAM $name has no single bank number" }
    if {[string match $line_bank_pattern $name]} {
        set key line$numbers
    } elseif {[string match $dem_bank_pattern $name]} {
        set key dem$numbers
    } else {
        error "SRAM $name belongs to no line or DEM bank"
    }
    if {$key in $placed} { error "two SRAMs claim bank $key" }
    lassign [dict get $bank_places $key] x y orient
    place_macro -macro_name $name -location [on_rows $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $key
    puts [format "SRAM %-5s %s at %.2f %.2f %s" $key $name {*}[on_rows $x $y] $orient]
}
if {[llength $placed] != 6} { error "placed [llength $placed] of six SRAMs" }

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The channels between the banks of a row carry wires alone, so they hold
# no rows: no cell narrows them, and no rail draws a via stack into them.
set gap_low  [dbu [expr {$west_bank_x + $sram_width}]]
set gap_high [dbu $east_bank_x]
set channel_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach row_y [list $south_row_y $north_row_y] {
        if {[$box xMin] >= $gap_low && [$box xMax] <= $gap_high &&
            [$box yMin] >= [dbu $row_y] && [$box yMax] <= [dbu [expr {$row_y + $sram_height}]]} {
            odb::dbRow_destroy $row
            incr channel_rows
            break
        }
    }
}
puts "rows removed from the channels between banks: $channel_rows"

# The street's wires to the west arm run north along the west edge of bank
# 0, beside a TopMetal1 via stack that takes the Metal2 to Metal4 tracks
# there, and global routing overflowed by one track at either corner of that
# edge on different placements. A soft blockage leaves the edge to the wires.
set corner_low_x  [expr {$west_bank_x - $corner_keepout}]
set corner_low_y  [expr {$north_row_y - $corner_keepout}]
set corner_high_y [expr {$north_row_y + $sram_height + $corner_keepout}]
set corner [odb::dbBlockage_create $block [dbu $corner_low_x] [dbu $corner_low_y] \
                [dbu $west_bank_x] [dbu $corner_high_y]]
$corner setSoft

# Both faces of the output pins meet at the notch's inner corner, where the
# gcell below the corner has four vertical tracks beside the notch's
# obstructions. The output clock tree put its buffers there, and global
# routing overflowed by one track on that edge. The square inside the
# corner holds no cells, so the pin wires have the tracks about it.
set inner_low [expr {$half - $notch_corner_keepout}]
odb::dbBlockage_create $block [dbu $inner_low] [dbu $inner_low] [dbu $half] [dbu $half]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $routing_layers

# Pixels in, DEM stream, attitude, register port, resets and test stay
# where release 1.0 handed them to chip integration, so they are placed from
# its pin order. The pixel pins sit on the west edge at street level, and the
# streams and the register port on the south edge below the west strip,
# since the DEM store, the attitude filter, the register file and the
# geometry that they feed stand in the west strip and arm.
set table [open $pin_table r]
set placed 0
foreach line [split [read $table] "\n"] {
    if {[regexp {^(south|west)\s+\d+\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> edge name layer x y]} {
        set size [expr {$edge eq "south" ? [list 0.2 $edge_pin_depth] : [list $edge_pin_depth 0.2]}]
        if {$name eq "clk"} continue
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr placed
    }
}
close $table
puts "pins from the pin order: $placed"

# The core clock enters below the tap core.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$half - 20}] 0.5] -pin_size {0.2 1.0}

# Pixels out: both inner edges of the notch, from its corner outwards. Bits
# 0 to 31 and the controls face south, bits 32 to 63 face west. Each pin
# stops 0.25 um short of the notch, clear of its obstructions.
set south_face {pix_out_valid pix_out_ready pix_out_sol pix_out_block}
for {set bit 0} {$bit < 32} {incr bit} { lappend south_face "pix_out_data\[$bit\]" }
set west_face {}
for {set bit 32} {$bit < 64} {incr bit} { lappend west_face "pix_out_data\[$bit\]" }

set offset [expr {2 * $pin_spacing}]
foreach name $south_face {
    place_pin -pin_name $name -layer $pin_layer_vertical \
        -location [list [expr {$half + $offset}] [expr {$half - 0.75}]] -pin_size {0.2 1.0}
    set offset [expr {$offset + $pin_spacing}]
}
set offset [expr {2 * $pin_spacing}]
foreach name $west_face {
    place_pin -pin_name $name -layer $pin_layer_horizontal \
        -location [list [expr {$half - 0.75}] [expr {$half + $offset}]] -pin_size {1.0 0.2}
    set offset [expr {$offset + $pin_spacing}]
}

# Every pin must have its place by now
foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [get_full_name $port] has no place" }
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

save_stage floorplan
report_stage floorplan
