# ===========================================================================
# monoceros_gc.toml -- sign-off configuration of the block
# ===========================================================================

include = "signoff/monoceros_gc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/monoceros_gc.v"
def   = "build/final/monoceros_gc.def"
gds   = "build/final/monoceros_gc.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/monoceros_gc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monoceros_gc.shift.sdc"]

# Scan added by the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location in the layout flow"

# The flow platform's copy of the SRAM Liberty states the read-data load
# limit in farads (6.4e-14 pF); the kit's own copy, identical otherwise, is used.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }
