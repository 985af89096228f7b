# ===========================================================================
# eco_metal.tcl -- revision 0x02 mapped onto spare cells
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

load_views
read_db $build_dir/final/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set edit  $eco_dir/edit
file mkdir $edit

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# Names with brackets are stored escaped, as in the DEF.
proc find_cell {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "ECO: no cell $name"
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is unconnected" }
    return $net
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        error "ECO: [$inst getName] is [master_of $inst], expected $pattern"
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "ECO: net [$net getName] has no cell driver"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The one input of a two-input gate that is not the given net
proc other_input {inst net} {
    set others [lsearch -all -inline -not -exact [input_nets $inst] $net]
    if {[llength $others] != 1} { error "ECO: [$inst getName] has no single other input besides [$net getName]" }
    return [lindex $others 0]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The copy of a signal, through buffers and inverter pairs, whose pins lie
# nearest a place. A load taken from a far copy would stretch the whole net,
# since a changed net is routed again from its driver.
proc nearest_copy {net place} {
    lassign $place px py
    set best $net
    set best_distance 1e18
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue candidate inverted]
        if {[dict exists $seen [$candidate getName]]} continue
        dict set seen [$candidate getName] 1
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            lassign [center_of $inst] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {!$inverted && $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [master_of $inst]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [net_of $inst X] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [net_of $inst Y] [expr {!$inverted}]
            }
        }
    }
    return $best
}

# Source of a clock or reset net through buffers, inverters and clock gates:
# a port name, or the register output that starts it
proc net_root {net} {
    for {set depth 0} {$depth < 400} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver [driver_of $net]
        set master [master_of $driver]
        if {[string match *dfr* $master] || [string match *dll* $master]} { return "register [$driver getName]" }
        set next ""
        foreach pin {A CLK} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "cell [$driver getName]" }
        set net $next
    }
    error "ECO: no root found for [$net getName]"
}

# ---------------------------------------------------------------------------
# Functional nets of the release 1.4 netlist
# ---------------------------------------------------------------------------

# Register port, clk side
for {set bit 0} {$bit < 8} {incr bit} {
    set net(address$bit) [net_of [find_cell "u_reg_port.hold_address\[$bit\]\$_DFFE_PP_"] Q]
}
foreach bit {0 1} {
    set net(wdata$bit) [net_of [find_cell "u_reg_port.hold_wdata\[$bit\]\$_DFFE_PP_"] Q]
}

# Write strobe: the AND of the held write bit and the access term
# (request seen, acknowledge low)
set hold_write [net_of [find_cell {u_reg_port.hold_write$_DFFE_PP_}] Q]
set ack_level  [net_of [find_cell {u_reg_port.ack_level$_DFFE_PP0P_}] Q]
set strobes {}
foreach iterm [$hold_write getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_and2* [master_of $inst]]} continue
    set access_gate [driver_of [other_input $inst $hold_write]]
    if {[string match sg13g2_nor2b* [master_of $access_gate]] && [[pin_of $access_gate A] getNet] eq $ack_level} {
        lappend strobes [net_of $inst X]
    }
}
if {[llength $strobes] != 1} { error "ECO: write strobe not found ([llength $strobes] candidates)" }
set net(write_strobe) [lindex $strobes 0]

# Line active: coordinate valid, or the line state in a load or run state.
# STATUS reads it through one OAI gate, whose other OR input is the state term.
set net(coord_valid) [net_of [find_cell {u_coord_interp.coord_valid$_DFFE_PP0P_}] Q]
set state_terms {}
foreach iterm [$net(coord_valid) getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_o21ai* [master_of $inst]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A1"} {
        lappend state_terms [net_of $inst A2]
    }
}
if {[llength $state_terms] != 1} { error "ECO: line state term not found ([llength $state_terms] candidates)" }
set net(line_state) [lindex $state_terms 0]

set write_dropped [find_cell {u_reg_port.u_reg_file.write_dropped$_DFFE_PP0P_}]
set net(dropped_set) [net_of $write_dropped D]
foreach bit {0 1} {
    set read_hold($bit) [find_cell "u_reg_port.read_hold\[$bit\]\$_DFF_P_"]
    set net(read_value$bit) [net_of $read_hold($bit) D]
}

# Pixel output: line count, its carry into bit 3, and the block mark
for {set bit 0} {$bit < 4} {incr bit} {
    set line_flop($bit) [find_cell "u_pix_out.line_index\[$bit\]\$_DFFE_PP0P_"]
    set net(line$bit) [net_of $line_flop($bit) Q]
}
set toggle3 [driver_of [net_of $line_flop(3) D]]
expect_master $toggle3 sg13g2_xnor2*
set net(carry3_n) [other_input $toggle3 $net(line3)]

set net(mark_old) [net_of [find_cell {u_pix_out.buffer[65]$_DFF_P_}] D]
set mark_gate [driver_of $net(mark_old)]
expect_master $mark_gate sg13g2_and2*
set net(word_zero) {}
foreach input [input_nets $mark_gate] {
    set source [driver_of $input]
    if {[string match sg13g2_nor4* [master_of $source]]} {
        if {[lsort [lmap n [input_nets $source] { $n getName }]] ne [lsort [lmap b {0 1 2 3} { $net(line$b) getName }]]} {
            error "ECO: the mark's zero test does not read the line count"
        }
    } else {
        set net(word_zero) $input
    }
}
if {$net(word_zero) eq ""} { error "ECO: first-word term of the mark not found" }
set mark_loads {}
foreach iterm [$net(mark_old) getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend mark_loads $iterm }
}
if {[llength $mark_loads] != 6} { error "ECO: the mark drives [llength $mark_loads] pins, expected the 6 buffer words" }

# Revision cells
set revision_prefix u_reg_port.u_reg_file.u_revision
foreach bit $eco_revision_bits {
    set revision_drive($bit)    [find_cell $revision_prefix.u_drive_$bit]
    set revision_opposite($bit) [find_cell $revision_prefix.u_opposite_$bit]
    set net(level$bit) [net_of $revision_drive($bit) [expr {[string match *tiehi [master_of $revision_drive($bit)]] ? "L_HI" : "L_LO"}]]
}

# Anchors: the address registers, the write-dropped register, the read
# holding registers and the line count
set address_cells [lmap bit {0 1 2 3 4 5 6 7} { find_cell "u_reg_port.hold_address\[$bit\]\$_DFFE_PP_" }]
set anchor(south) [list [expr {round([tcl::mathop::+ {*}[lmap c $address_cells { lindex [center_of $c] 0 }]] / 8.0)}] \
                        [expr {round([tcl::mathop::+ {*}[lmap c $address_cells { lindex [center_of $c] 1 }]] / 8.0)}]]
set anchor(register) [center_of $write_dropped]
set anchor(read)     [center_of $read_hold(0)]
set anchor(pixel)    [center_of $line_flop(3)]
set core_reset [net_root [net_of $line_flop(0) RESET_B]]

# The write data bits fan out to the configuration registers over the
# register file, so the period's hold multiplexers take the nearest copy.
foreach bit {0 1} {
    set net(wdata$bit) [nearest_copy $net(wdata$bit) $anchor(register)]
}

# ---------------------------------------------------------------------------
# Logic of revision 0x02
# ---------------------------------------------------------------------------

# label  kind  anchor  output  inputs by pin. An output named as a net above
# is an existing net; any other is a new net. Flops keep their scan and clock
# pins and drive their existing Q net, which becomes the named output.
set gates {
    zero01      nor2  south    zero01       {A address0 B address1}
    zero23      nor2  south    zero23       {A address2 B address3}
    low_any     nand2 south    low_any      {A zero01 B zero23}
    zero45      nor2  south    zero45       {A address4 B address5}
    zero7_low   nor2  south    zero7_low    {A address7 B low_any}
    select_n    nand2 south    select_n     {A zero45 B zero7_low}
    address6_n  inv   south    address6_n   {A address6}
    select      nor2  south    select       {A select_n B address6_n}
    select_far  buf   south    select_far   {A select}
    write_n     nand2 south    write_n      {A write_strobe B select}
    write       inv   south    write        {A write_n}
    write_far   buf   south    write_far    {A write}
    idle        nor2  register idle         {A coord_valid B line_state}
    accept_n    nand2 register accept_n     {A write_far B idle}
    dropped_n   o21ai register dropped_n    {A1 coord_valid A2 line_state B1 write_far}
    held_n      inv   register held_n       {A dropped_set}
    dropped_new nand2 register dropped_new  {A held_n B dropped_n}
    period_d0   mux2  register period_d0    {A0 wdata0 A1 period0 S accept_n}
    period_d1   mux2  register period_d1    {A0 wdata1 A1 period1 S accept_n}
    period0     flop  register period0      {D period_d0}
    period1     flop  register period1      {D period_d1}
    period_far0 buf   register period_far0  {A period0}
    period_far1 buf   register period_far1  {A period1}
    read0_n     a21oi read     read0_n      {A1 select_far A2 period0 B1 read_value0}
    read0       inv   read     read0        {A read0_n}
    read1_n     a21oi read     read1_n      {A1 select_far A2 period1 B1 read_value1}
    read1       inv   read     read1        {A read1_n}
    equal       xnor2 pixel    equal        {A period_far0 B period_far1}
    period8     nor2  pixel    period8      {A equal B period_far1}
    period32    nor2  pixel    period32     {A equal B period_far0}
    upper_zero  a21oi pixel    upper_zero   {A1 period32 A2 line4 B1 line3}
    low_zero    nor2  pixel    low_zero     {A line0 B line1}
    first_n     nand2 pixel    first_n      {A low_zero B word_zero}
    first_low   nor2  pixel    first_low    {A first_n B line2}
    mark_n      o21ai pixel    mark_n       {A1 period8 A2 upper_zero B1 first_low}
    mark        inv   pixel    mark         {A mark_n}
    carry3      inv   pixel    carry3       {A carry3_n}
    carry_out_n nand2 pixel    carry_out_n  {A line3 B carry3}
    line4_d     xnor2 pixel    line4_d      {A line4 B carry_out_n}
    line4       flop  pixel    line4        {D line4_d}
}

# Existing loads that move to a new net: the six buffer words' mark, the
# write-dropped register and the two read holding registers
set moves [list \
    {*}[lmap iterm $mark_loads { list $iterm mark }] \
    [list [pin_of $write_dropped D] dropped_new] \
    [list [pin_of $read_hold(0) D] read0] \
    [list [pin_of $read_hold(1) D] read1]]

# ---------------------------------------------------------------------------
# Spares, counted before any edit
# ---------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
        dict lappend spares $kind $inst
    }
}

set used {}
set plan {}
foreach {label kind anchor_name output pins} $gates {
    lassign $anchor($anchor_name) ax ay
    set best ""
    set best_distance 1e18
    foreach inst [dict get $spares $kind] {
        if {[dict exists $used $inst]} continue
        if {$kind eq "flop"} {
            if {[net_root [net_of $inst CLK]] ne "port clk" || [net_root [net_of $inst RESET_B]] ne $core_reset} continue
        }
        lassign [center_of $inst] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $eco_spare_reach * $dbu} {
        error "ECO: no spare $kind within [format %.0f $eco_spare_reach] um of the $anchor_name anchor for $label"
    }
    dict set used $best $label
    lappend plan $label $kind $best $best_distance $output $pins
}

# Cells needed by kind, against the groups that give them
set count_file [open $eco_dir/spare_count.txt w]
puts $count_file [format "%-6s %6s   %s" kind needed groups]
foreach kind [lsort -unique [lmap {label kind inst distance output pins} $plan { set kind }]] {
    set groups {}
    set needed 0
    foreach {label k inst distance output pins} $plan {
        if {$k ne $kind} continue
        incr needed
        dict incr groups [lindex [split [$inst getName] _] 1]
    }
    puts $count_file [format "%-6s %6d   %s" $kind $needed [lmap {group count} $groups { format "%s:%d" $group $count }]]
}
close $count_file

# Used spares and their function
set used_file [open $eco_dir/used_spares.txt w]
puts $used_file "# used spare  function  distance from its anchor, um"
foreach {label kind inst distance output pins} $plan {
    puts $used_file [format "%-24s %-12s %7.1f" [$inst getName] $label [expr {$distance / double($dbu)}]]
}
close $used_file

# ---------------------------------------------------------------------------
# Connections before the edit
# ---------------------------------------------------------------------------

proc connections {} {
    set map {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set map "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
            }
        }
    }
    return $map
}
set before [connections]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Held cells and nets refuse edits, so the hold is lifted on exactly those
# that change and set again afterwards.
proc lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}
set lifted {}

proc connect_pin {iterm target} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lift $old
        $iterm disconnect
    }
    lift $target
    $iterm connect $target
}

proc logic_net {name} {
    if {[info exists ::net($name)]} { return $::net($name) }
    set created [odb::dbNet_create $::block eco_$name]
    if {$created eq "NULL"} { error "ECO: net eco_$name exists already" }
    set ::net($name) $created
    lappend ::new_nets $created
    return $created
}
set new_nets {}

# Outputs first, so that every input finds its net
foreach {label kind inst distance output pins} $plan {
    lift $inst
    if {$kind eq "flop"} {
        set net($output) [net_of $inst Q]
        lift $net($output)
        continue
    }
    if {[info exists net($output)]} { error "ECO: output $output of $label would drive an existing net" }
    set out_pin [expr {$kind in {mux2 buf} ? "X" : "Y"}]
    [pin_of $inst $out_pin] connect [logic_net $output]
}
foreach {label kind inst distance output pins} $plan {
    foreach {pin source} $pins {
        connect_pin [pin_of $inst $pin] [logic_net $source]
    }
}
foreach move $moves {
    lassign $move iterm target
    lift [$iterm getInst]
    connect_pin $iterm [logic_net $target]
}

# Revision 0x02: bits 0 and 1 move to their opposite tie cells. The two
# cells of a pair swap nets, so the cell that leaves the field keeps the open
# net that its partner had, as every opposite cell of release 1.4 does.
foreach bit $eco_revision_bits {
    lift $revision_drive($bit)
    lift $revision_opposite($bit)
    set drive_pin    [pin_of $revision_drive($bit) [expr {[string match *tiehi [master_of $revision_drive($bit)]] ? "L_HI" : "L_LO"}]]
    set opposite_pin [pin_of $revision_opposite($bit) [expr {[string match *tiehi [master_of $revision_opposite($bit)]] ? "L_HI" : "L_LO"}]]
    set open_net [$opposite_pin getNet]
    if {$open_net eq "NULL"} { error "ECO: revision bit $bit has no open net at its opposite cell" }
    lift $open_net
    lift $net(level$bit)
    $drive_pin disconnect
    $opposite_pin disconnect
    $opposite_pin connect $net(level$bit)
    $drive_pin connect $open_net
}

# ---------------------------------------------------------------------------
# Changed cells and nets against the plan
# ---------------------------------------------------------------------------

set after [connections]
set changed_cells {}
set changed_nets {}
foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : ""}]
    set new [expr {[dict exists $after $key] ? [dict get $after $key] : ""}]
    if {$old eq $new} continue
    dict set changed_cells [lindex [split $key /] 0] 1
    if {$old ne ""} { dict set changed_nets $old 1 }
    if {$new ne ""} { dict set changed_nets $new 1 }
}

set planned_cells {}
foreach {label kind inst distance output pins} $plan { dict set planned_cells [$inst getName] 1 }
foreach move $moves { dict set planned_cells [[[lindex $move 0] getInst] getName] 1 }
foreach bit $eco_revision_bits {
    dict set planned_cells [$revision_drive($bit) getName] 1
    dict set planned_cells [$revision_opposite($bit) getName] 1
}
set extra   [lmap c [dict keys $changed_cells] { if {[dict exists $planned_cells $c]} continue; set c }]
set missing [lmap c [dict keys $planned_cells] { if {[dict exists $changed_cells $c]} continue; set c }]
if {[llength $extra] || [llength $missing]} {
    error "ECO: changed cells differ from the plan: extra {$extra} missing {$missing}"
}

# One driver on every changed net
foreach name [dict keys $changed_nets] {
    set drivers 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { incr drivers }
    }
    foreach bterm [[$block findNet $name] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    set pins [expr {[llength [[$block findNet $name] getITerms]] + [llength [[$block findNet $name] getBTerms]]}]
    if {$drivers != 1 && !($drivers == 0 && $pins == 0)} { error "ECO: net $name has $drivers drivers" }
}

# Every lifted object is one that changed
foreach object $lifted {
    set name [$object getName]
    if {![dict exists $changed_cells $name] && ![dict exists $changed_nets $name]} {
        error "ECO: hold lifted on $name, which did not change"
    }
}

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------

# Only these nets are routed again; every other wire stays as in release 1.4.
foreach name [dict keys $changed_nets] {
    set changed [$block findNet $name]
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}

# Hold again what was held, and the new nets with it
foreach object [concat $lifted $new_nets] {
    $object setDoNotTouch 1
}

set nets_file [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] { puts $nets_file $name }
close $nets_file
set cells_file [open $eco_dir/changed_cells.txt w]
foreach name [lsort [dict keys $changed_cells]] { puts $cells_file $name }
close $cells_file

puts [format "ECO %d spares used, %d cells changed, %d nets changed, %d new nets, %d holds lifted and set again" \
          [llength [dict keys $used]] [llength [dict keys $changed_cells]] [llength [dict keys $changed_nets]] \
          [llength $new_nets] [llength $lifted]]

write_db  $edit/$design.odb
write_def $edit/$design.def
