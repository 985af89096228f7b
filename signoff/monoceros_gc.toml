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
