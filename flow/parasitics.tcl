# ===========================================================================
# parasitics.tcl -- extracted parasitics of one corner
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]

# ---------------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $lef_files { read_lef $lef }
read_def $build_dir/final/$design.def

# ---------------------------------------------------------------------------
# Extraction and corner scaling
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules

# The kit's rules are nominal. Sign-off scales all wire capacitance, coupling
# included, by 1.12 at the slow corner and 0.88 at the fast one and keeps the
# resistance, so each corner's file is scaled alike. Each corner is extracted
# in a session of its own, so that no scaling is applied twice.
set corner            $::env(PARASITICS_CORNER)
set capacitance_scale [dict get {slow 1.12 fast 0.88 nominal 1.0} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale

set spef [expr {[info exists ::env(PARASITICS_FILE)] ? $::env(PARASITICS_FILE) : "$build_dir/final/$design.$corner.spef"}]
file mkdir [file dirname $spef]
write_spef $spef.partial

# ---------------------------------------------------------------------------
# Fixed date
# ---------------------------------------------------------------------------

# The *DATE line gets Unix time zero in place of the time of writing, as the
# GDS gets zeroed dates, so that a rebuild of the same layout gives the same
# checksum. Only the header is read by line; the rest is copied as it stands.
set spef_date "00:00:00 Thursday January 1, 1970"
set source [open $spef.partial r]
set target [open $spef w]
fconfigure $source -translation binary
fconfigure $target -translation binary
set dated 0
while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        puts $target "*DATE \"$spef_date\""
        set dated 1
        break
    }
    if {$line eq ""} break
    puts $target $line
}
if {!$dated} {
    close $source
    close $target
    file delete $spef.partial $spef
    error "no *DATE line in the header of $spef.partial"
}
fcopy $source $target
close $source
close $target
file delete $spef.partial

puts [format "PARASITICS %-8s capacitance x %.2f %s" $corner $capacitance_scale $spef]
