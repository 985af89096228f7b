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

Release 1.0 is the routed layout of commit cb40cb4, and its figures come
from that layout. `make signoff SIGNOFF_FLAGS=--record` from an empty build
folder ran every stage to GDS and the hand-off views, passed the project's
own checks and ended `SIGNOFF PASS monoceros_gc: 30 passed`, with the
outline goal met (Runs 11 in `runs/11_closure.rst`). The release run,
`signoff run signoff/monoceros_gc.toml --release` on that build with its
record committed, ended `SIGNOFF PASS` with nothing open (`runs/12_release.rst`).
The hand-off views are kept in `views/` and are shown equal to the build by
the sign-off command. The table gives the targets of the specification
against what that layout measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 10 ns, WNS >= 0 | setup slack +1.190 ns (func), +1.549 ns (shift) | sign-off slack |
| Hold, every corner and mode | >= 0 | +0.072 ns (fast corner) | sign-off slack |
| Setup / hold uncertainty | 0.30 / 0.05 ns core, 0.60 ns port | as the limits, in the SDC | sign-off sdc |
| Port budgets by interface | as the limits | all met, from the mean clock arrival | sign-off sdc, slack |
| Outline | at most 8,065,600 um2 | 2,840 um square, 8,065,600 um2 | sign-off goals |
| Line time, sustained run | <= 2,500 cycles | 2,056 cycles over 257 lines, 2,054 over 65,601 | testbench `workload`, `make long-run` |
| Geometry program per line | <= 2,000 cycles | 1,643 cycles | testbench, GEOM_CYCLES |
| Tap fetch | <= 5 cycles | 5 cycles for all 28,672 coordinates | `make fetch-check` |
| Bit-exact to the model | every word | 11 runs in both simulators, and the long run | sign-off bench, `make bench-sim`, `make long-run` |
| Starting utilization over the L | 46% | 46.18% placed | `make targets` |
| Global-route overflow between the banks | 0 | 0 (0 on the whole die), platform reserve of 0.05 | route judgement |
| Static IR drop per rail | <= 3% | 0.27% | sign-off ir |
| Clock skew / port registers off mean | | 0.280 ns / 0.127 ns (slow) | `make clock-skew` |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, 0 antennas | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.2% / 98.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Scan | full scan, 8 chains | 9,916 flops in 7 + 1 chains, shift simulated | `make scan-sim` |
| Size | about 32,000 cells | 53,275 after synthesis, 64,186 placed | sign-off size, `runs/kernel_columns.rst` |

Closed in this release: the routing reserve is back at the platform's 0.05
with the rail via stacks kept out of the channels beside the SRAMs; the
attitude and register-port pins stand below the west strip beside the DEM
pins, with every port register within 500 um of its pin; the clock branches
are balanced again on routed wires; the sustained run of 257 lines, the long
run across the line-number wrap and the four open review cases have runs;
two register-file faults that those runs found are fixed; the hand-off SDC
stands alone and the abstract leaves the pins free.

Open items, none of which the sign-off command judges:

- Size: the block is 66% over the planned 32,000 cells at `KERNEL_COLUMNS = 4`.
  Two columns save only 241 cells and halve the pixel rate, so four are kept
  (`runs/kernel_columns.rst`). The locked limits allow 64,000 cells, looser
  than the requirement's 32,000; the limit is noted, not changed.
- The kit's extra DRC rules were left out, as a release of over 10,000 cells
  does, and density was not checked; both belong to the chip's fill and
  final checks (`doc/integration.rst`, section 10).
- Two surviving mutants (the attitude filter's `record_type` reset and the
  geometry's reciprocal shift) change no port by reading of the RTL, but their
  equivalence proofs end undecided, so `make mutant-proofs` fails
  (`runs/mutant_proofs.rst`, and an own row of `tb/pending`). The third
  such mutant is proved.
- Two branches of review findings have no run: a COMMIT applied before its
  repeat after `reg_rst_n` (S5), and a late tile still loading at the next
  snapshot (S7) (`doc/design_review.rst`).
- The RTL equivalence in the sign-off run rests on random cycles for 374 of
  31,534 compare points in the attitude filter.
- The SRAM models are the kit's, so figures that rest on them (the read
  cycle, power) carry the kit's characterization.
- The netlist, SPEF and GDS stay in the build, as the repository keeps no
  netlists or layout; their sizes and checksums are in the release record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review and integration notes (reStructuredText) |
| `views/` | hand-off views of the release: LEF abstract, slow and fast Liberty, SDC by mode, pin order |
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
versions and steps. OpenROAD draws the layout pictures, ImageMagick the
congestion map from the route stage's gcell report, KLayout merges the GDS,
OpenSTA reads the hand-off SDC in its check, Verilator runs the long run, and
Python 3 runs the model and the scripts (NumPy for the congestion map). The IHP SG13G2 kit is
read in place from `$PDK_ROOT`.

## Use

`make test` runs what every landing runs, and what `.ci/run` calls: the
model check, the testbench with coverage and mutants, the four-state
simulator runs, the reset and fetch benches, synthesis to the placed and
stitched design with its checks (constraints in both modes, macros,
supplies, floorplan and scan targets), equivalence of the placed netlist
with the RTL, and the early sign-off of the placed design. It took 5 minutes
in a fresh clone.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
project's own checks (placed-design checks, targets, equivalence, scan
shift, reset unknowns, fetch latency, clock skew, the hand-off SDC check,
the worst-path report and the 13-minute long run) and then the whole
sign-off; it took 42 minutes from an empty build folder. `make handoff`
builds the hand-off views alone: the GDS, routed DEF, netlists and SPEF in
`build/final`, and in `build/views` the LEF abstract (notch left free, pins
clear), the slow and fast Liberty views, the stand-alone SDC of each mode and
the pin order, which `views/` keeps for the release. `make mutant-proofs`
runs the equivalence proofs of the mutants that change no port.
