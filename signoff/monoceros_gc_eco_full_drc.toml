# ===========================================================================
# monoceros_gc_eco_full_drc.toml -- extra DRC rules on revision 0x02
# ===========================================================================

# The ECO configuration leaves the extra rules out, as a release over 10,000
# cells does. This one runs the deck once in full on the same layout:
#   signoff run signoff/monoceros_gc_eco_full_drc.toml --only drc --out DIR

include  = "signoff/monoceros_gc.limits.toml"
name     = "monoceros_gc_eco"
design   = "eco/design.json"
patience = 12

[files]
synth = "build/eco/synth/monoceros_gc.v"
def   = "build/eco/final/monoceros_gc.def"
gds   = "build/eco/final/monoceros_gc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[decks]
extra_rules = true
