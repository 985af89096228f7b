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

## Status

The block is signed off. The whole sign-off run of the routed layout of
commit 1b6d3f8 ended `SIGNOFF PASS monoceros_gc: 29 passed` (record: Runs 09
in `runs/09_signoff.rst`, excerpt in `runs/signoff/run2_excerpt.txt`), and
the project's own checks passed in the same `make signoff`. The RTL is
frozen at commit bced377: later RTL changes need a reason from a report, a
review or a failing test. The table gives the targets of the specification
against what that run measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 10 ns, WNS >= 0 | setup slack +1.009 ns (func), +1.649 ns (shift) | sign-off slack |
| Hold, every corner and mode | >= 0 | +0.092 ns (fast corner) | sign-off slack |
| Setup / hold uncertainty | 0.30 / 0.05 ns core, 0.60 ns port | as the limits, in the SDC | sign-off sdc |
| Port budgets by interface | as the limits | all met, from the mean clock arrival | sign-off sdc, slack |
| Line time, sustained run | <= 2,500 cycles | 2,054 cycles | testbench `workload` |
| Geometry program per line | <= 2,000 cycles | 1,640 cycles | testbench, GEOM_CYCLES |
| Tap fetch | <= 5 cycles | 5 cycles for all 28,672 coordinates | `make fetch-check` |
| Bit-exact to the model | every word | 11 runs pass in both simulators | sign-off bench, `make bench-sim` |
| Starting utilization over the L | 46% | 46.20% placed, 47.51% routed | `make targets`, `scripts/utilization.py` |
| Global-route overflow between the banks | 0 | 0 (0 on the whole die) | route judgement |
| Static IR drop per rail | <= 3% | 0.05% | sign-off ir |
| Clock skew / port registers off mean | | 0.228 ns / 0.092 ns | sign-off clocks |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, 0 antennas | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.2% / 98.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Scan | full scan, 8 chains | 9,916 flops in 7 + 1 chains, shift simulated | `make scan-sim` |
| Size | about 32,000 cells | 53,757 after synthesis, 64,503 placed | sign-off size, `runs/kernel_columns.rst` |

Open items, none of which the sign-off command judges:

- Size: the block is 68% over the planned 32,000 cells at `KERNEL_COLUMNS = 4`.
  Two columns save only 241 cells and halve the pixel rate, so four are kept
  (`runs/kernel_columns.rst`).
- The kit's extra DRC rules were left out of the sign-off run, as a release of
  over 10,000 cells does, and density was not checked.
- Five mutants survive: three change no port, and two need 2,000 and 32,768
  lines (`tb/README.rst`).
- Four review findings have no covering run yet: a COMMIT cut by `reg_rst_n`,
  port events in a snapshot's own cycle, a tile header accepted after its
  first line's snapshot, and the line-number wrap (`doc/design_review.rst`).
- The SRAM models are the kit's, so figures that rest on them (the F4 read
  cycle) carry the kit's characterization.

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
the project's own checks and then the whole sign-off (about 30 minutes, most
of it the DRC deck). `make handoff` builds the hand-off views under
`build/`: the GDS and the routed DEF, netlist, SPEF and SDC by mode in
`build/final`, and the LEF abstract (notch left free), the slow and fast
Liberty views and the pin order of every edge in `build/views`. The pin
order of the signed-off layout is kept in `views/pin_order.txt`.
