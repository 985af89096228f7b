# ===========================================================================
# scan_swap.tcl -- every flop to its scan twin, enables on scan_en
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

# Constraints are read once the flops are made anew, since they name them.
load_views
read_db $build_dir/floorplan/$design.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The scan enable port may have no net yet when only the chains will use it.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# The twin has two pins more, which swapMaster refuses, so each flop is made
# anew under its own name with its nets. The scan data input stays open until
# the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set twin  [$db findMaster [dict get $scan_twins $plain]]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable_net
    dict incr swapped $plain
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *gcp_* [$master getName]]} continue
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
        puts "not swapped: [$inst getName] ([$master getName])"
        incr left
    }
}
dict for {plain count} $swapped { puts "swapped $count $plain to [dict get $scan_twins $plain]" }
if {$left} { error "$left sequential cells have no scan twin" }

load_constraints
save_stage scan
report_stage scan
