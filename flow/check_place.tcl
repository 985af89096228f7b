# ===========================================================================
# check_place.tcl -- placed design checks for every landing
# ===========================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage place
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# An endpoint or port may be left untimed in one mode (the scan chain heads
# in function mode) as long as another mode times it, so each mode writes
# its list and the recipe fails on what every mode leaves untimed.
set mode [lindex [split [file tail $sdc_file] .] end-1]
set untimed [open $build_dir/place/untimed.$mode.txt w]
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
foreach line [split $unconstrained "\n"] {
    if {[string match "  *" $line]} { puts $untimed "endpoint [string trim $line]" }
}

# The resets alone may lack an input delay, since in function mode they
# carry set_max_delay
with_output_to_variable everything { check_setup -verbose }
set section ""
foreach line [split $everything "\n"] {
    if {[regexp {ports missing set_(input|output)_delay} $line]} {
        set section missing
        continue
    }
    if {![string match "  *" $line]} {
        set section ""
        continue
    }
    if {$section eq "missing" && [string trim $line] ni {rst_n reg_rst_n}} {
        puts $untimed "port [string trim $line]"
    }
}
close $untimed

with_output_to_variable clocking { check_setup -no_clock -generated_clocks -loops -verbose }
if {[string trim $clocking] ne ""} {
    puts $clocking
    lappend failures "unclocked registers, generated clocks or loops"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] outside the die"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro [$inst getName] is turned to [$inst getOrient]"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} { lappend failures "$open_supplies unconnected supply pins" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAIL: $failure" }
    exit 1
}
puts "CHECK PASS: placed design"
