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
write_spef $spef
puts [format "PARASITICS %-8s capacitance x %.2f %s" $corner $capacitance_scale $spef]
