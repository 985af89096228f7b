# Monoceros-GC

Monoceros-GC is the geometric corrector of one 2,048-pixel swath segment of a
pushbroom imager. It keeps an attitude estimate from gyro samples and
star-tracker quaternions, intersects 33 look rays per output line with a DEM,
interpolates a source line and column for every output pixel to 1/32, and
resamples the input with a 4x4 cubic kernel at one output pixel per clock. It
is a flat IHP SG13G2 block at 100 MHz (slow corner, 1.08 V, 125 C) with six
1024x64 SRAMs, shaped as an L around the compressor that takes the northeast
quarter of its bounding square.

![Routed layout](runs/monoceros_gc_routed.png)

STATUS_TABLE

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and design review (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases, model check, scan, reset and fetch benches |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, grid, scan, placement, clock tree, routing, finish, GDS, views, ECO |
| `scripts/` | own checks: utilization, floorplan and scan targets, chains, clock skew |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: commands, synthesis and equivalence scripts, versions |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), whose
verdict `SIGNOFF PASS` alone is a sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. OpenROAD draws the pictures, KLayout merges the GDS, and
Python 3.11 runs the model. The IHP SG13G2 kit is read in place from
`$PDK_ROOT`.

## Use

`make test` runs what every landing runs: the model check, the testbench
with coverage and mutants, the reset and fetch benches, synthesis to the
placed and stitched design with its checks (constraints in both modes,
macros, supplies, floorplan and scan targets), equivalence of the placed
netlist with the RTL, and the early sign-off of the placed design.
`make signoff` rebuilds every stage to GDS and the hand-off views and runs
the whole sign-off with the project's own checks. `make views` builds the
hand-off views (GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC by mode).
