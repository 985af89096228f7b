# ===========================================================================
# monoceros_gc_eco.toml -- sign-off of metal revision 0x02
# ===========================================================================

include = "signoff/monoceros_gc.limits.toml"
design  = "eco/design.json"
patience = 3

# The patched RTL's reference synthesis and the metal-only layout
[files]
synth = "build/eco/synth/monoceros_gc.v"
def   = "build/eco/final/monoceros_gc.def"
gds   = "build/eco/final/monoceros_gc.gds"

# Base layers, pins and outline of the routed release 1.4 database. The
# signal layers Metal1 to Metal5 carry the change; the supply layers must
# stay as they are.
[frozen]
start  = "build/final/monoceros_gc.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision 0x02 is a change of the metal layers alone on the release 1.4 base"

# Metal-only change: no cell added, removed or moved, and no more nets
# rerouted than the change connects. The ECO stage changes 88 nets: 85 of
# its edit, the net freed for a shut-in pin, and the two open nets that the
# revision pairs swap, which carry no wire before or after. Counted by name
# over all layers as sign-off counts them, 86 nets are routed again.
# (changed_nets.txt and freed_nets.txt of the ECO stage list them.)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 86

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/monoceros_gc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monoceros_gc.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/monoceros_gc.capture.sdc"]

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

# Clock-domain crossings, all in the register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_port.ack_level", "u_reg_port.core_alive"]
reason = "request and acknowledge levels of the four-phase handshake, and the core's out-of-reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata", "u_reg_port.read_hold"]
reason = "held access and read data, stable while the request or acknowledge level that qualifies them is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in their own domain"

# In shift and capture the resets bypass their synchronizers so that scan
# controls them directly; there they are timed inputs of their own domain's
# test clock, with recovery and removal checked at every reset pin.

# The kit's extra rules take over an hour on this die and are left out at a
# release over 10,000 cells; the main rules run in full.
[decks]
extra_rules = false

# The limits budget the scan ports in shift only. In function mode they are
# static and carry the stream ports' budget, so the chain heads stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The limits give the resets no budget. In shift and capture they are timed
# inputs of the test clock, with the budget of the scan ports, which the
# specification states for the tester.
[[timing.port]]
name      = ["rst_n", "reg_rst_n"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Hand-off views kept in the repository, each equal to the one just built
[[rebuilt]]
committed = "views/revision_02/monoceros_gc.lef"
built     = "build/eco/views/monoceros_gc.lef"

[[rebuilt]]
committed = "views/revision_02/monoceros_gc_*.lib"
built     = "build/eco/views/monoceros_gc_*.lib"

[[rebuilt]]
committed = "views/revision_02/monoceros_gc.*.sdc"
built     = "build/eco/views/monoceros_gc.*.sdc"

[[rebuilt]]
committed = "views/revision_02/pin_order.txt"
built     = "build/eco/views/pin_order.txt"
