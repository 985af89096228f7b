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

Release 1.1 is the routed layout of commit 5df8be8, and its figures come
from that layout. `make signoff SIGNOFF_FLAGS=--record` from an empty build
folder ended `SIGNOFF PASS monoceros_gc: 30 passed`, and the release run,
`signoff run signoff/monoceros_gc.toml --release` on that build from commit
31f6663, ended `SIGNOFF PASS monoceros_gc: 31 passed` with nothing open
(`runs/17_release_1_1.rst`). The outline, notch, pin order, pin layers and
supply pins equal those of release 1.0, shown by `make compare-views`
against the 1.0 abstract in `runs/release_1.0`. The table gives the targets
of the specification against what the 1.1 layout measured. Later commits
add checks, proofs and records only; the RTL, constraints, flow scripts and
sign-off configuration are still those of 5df8be8.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 10 ns, WNS >= 0 | setup slack +1.096 ns (func), +2.004 ns (shift) | sign-off slack |
| Hold, every corner and mode | >= 0 | +0.096 ns (fast corner) | sign-off slack |
| Setup / hold uncertainty | 0.30 / 0.05 ns core, 0.60 ns port | as the limits, in the SDC | sign-off sdc |
| Port budgets by interface | as the limits | all met, from the mean clock arrival | sign-off sdc, slack |
| Outline | at most 8,065,600 um2 | 2,840 um square, 8,065,600 um2, pins as in 1.0 | sign-off goals, `make compare-views` |
| Line time, sustained run | <= 2,500 cycles | 2,056 cycles over 257 lines, 2,054 over 65,601 | testbench `workload`, `make long-run` |
| Geometry program per line | <= 2,000 cycles | 1,643 cycles | testbench, GEOM_CYCLES |
| Tap fetch | <= 5 cycles | 5 cycles for all 28,672 coordinates | `make fetch-check` |
| Bit-exact to the model | every word | 12 runs in both simulators, and the long run | sign-off bench, `make bench-sim`, `make long-run` |
| Starting utilization over the L | 46% | 45.72% placed at the fixed outline (2,832 um would give 46%) | `make targets`, `runs/15_views_check.rst` |
| Global-route overflow between the banks | 0 | 0 (0 on the whole die) | route judgement |
| Static IR drop per rail | <= 3% | 0.24% | sign-off ir |
| Clock skew / port registers off mean | | 0.284 ns / 0.126 ns (slow) | `make clock-skew`, sign-off |
| DRC, LVS, antennas | clean | 0 markers (main rules; extra rules in a run of their own), LVS clean, 0 antennas | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.3% / 99.0% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants |
| Scan | full scan, 8 chains | 9,916 flops in 7 + 1 chains of equal length, shift simulated | `make scan-sim` |
| Power at the workload | | 46.5 mW typical (54.3 mW in 1.0) | sign-off power |
| Size | about 32,000 cells | 49,504 after synthesis, 61,431 placed | sign-off size |

Changed from release 1.0 (`runs/13_area_baseline.rst` to
`runs/17_release_1_1.rst`): every register group of 8 bits or more that
loads under one condition is clocked through a clock gate instead of hold
multiplexers, which took the cells after synthesis from 53,275 to 49,504,
the load-enabled flops with a multiplexer from 3,306 to 1,028, the flops
behind clock gates from 6,056 to 8,334 and the power at the workload from
54.3 to 46.5 mW; the scan chains take each gated group in one run and are
cut at equal lengths; each tap's tree is held to 0.10 ns of skew; the edge
pins are placed from the 1.0 pin order; a case whose last issue of each line
waits for an empty slot joined the testbench runs and catches the last
control mutant. The testbench is held equal to its locked copy.

Open items, none of which the sign-off command judges:

- Size: the block is 55% over the planned 32,000 cells at `KERNEL_COLUMNS = 4`.
  Flops take 56% of the standard-cell area and arithmetic another 19%, and
  both follow from the specification's structure (`runs/16_area_recovery.rst`,
  section 6). The locked limits allow 64,000 cells, looser than the
  requirement's 32,000; the limit is noted, not changed.
- Density rules were not checked; they belong to the chip's fill. The
  kit's extra DRC rules, which the release run leaves out above 10,000
  cells, passed on the release 1.1 layout (862 rules, 0 markers, 273 min,
  `runs/17_release_1_1.rst`, section 4) as on 1.0.
- Two surviving mutants (the attitude filter's `record_type` reset and the
  geometry's reciprocal shift) change no port: `make mutant-induction` proves
  both equivalent to their units by k-induction with asserted invariants,
  the second with `scan_en` low, and fails on control patches
  (`runs/mutant_proofs.rst`, section 7). The equivalence tool's own proofs
  of them stay undecided, so `make mutant-proofs` fails and its own row of
  `tb/pending` stands, and the sign-off mutant check still counts them as
  survivors.
- The stability of the held register-port data across the clock crossing is
  asserted in simulation by `make crossing-check` (3,200 accesses at four
  `reg_clk` periods with resets in flight, 82,400 checks, and failing on four
  patched copies of the crossing, `runs/18_crossing_hold.rst`), but not
  proved, and the zero-delay run does not model a late-resolving
  synchronizer. The same bench shows that a minimum-length `reg_rst_n`
  breaks the handshake at a `reg_clk` period under 5 ns, a quarter of the
  specified 20 ns. The resets in shift mode reach the flops without a removal
  check (`runs/14_exceptions.rst`, section 6).
- Review branches S5 (a COMMIT applied before its repeat after `reg_rst_n`)
  and S7 (a late tile still loading at the next snapshot) are covered by
  `make review-runs`, outside the sign-off bench, which takes 12 runs at
  most (`runs/19_review_branches.rst`). The COMMIT cut is driven at one
  offset only.
- From a random two-state start the testbench runs fail unless the reset
  at time zero is a falling edge, since a flop behind a gated clock is then
  never cleared in simulation; silicon clears it by the reset level. With
  that edge given, 560 runs at 40 random starts passed, so no register
  without a reset reached a result (`runs/20_random_start.rst`). Two RTL
  assertions (`a_single_read`, `a_buffer_room`) have no reset clause, and
  netlist runs from a random start were not played.
- The RTL equivalence in the sign-off run rests on random cycles for 368 of
  31,534 compare points in the attitude filter.
- The SRAM models are the kit's, so figures that rest on them (the read
  cycle, power) carry the kit's characterization.
- The netlist, SPEF and GDS stay in the build; their sizes and checksums are
  in `runs/signoff/run5_release_excerpt.txt`.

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
OpenSTA reads the hand-off SDC in its check, Verilator runs the long run
and the review runs, SymbiYosys with z3 runs the induction proofs of two
mutants, and
Python 3 runs the model and the scripts (NumPy for the congestion map). The IHP SG13G2 kit is
read in place from `$PDK_ROOT`.

## Use

`make test` runs what every landing runs, and what `.ci/run` calls: the
model check, the testbench with coverage and mutants, the four-state
simulator runs, the reset, fetch and clock-crossing benches, synthesis to the placed and
stitched design with its checks (constraints in both modes, macros,
supplies, floorplan and scan targets), equivalence of the placed netlist
with the RTL, and the early sign-off of the placed design. It took 5 minutes
in a fresh clone.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
project's own checks (placed-design checks, targets, equivalence, scan
shift, reset unknowns, fetch latency, the clock crossing, the review runs S5 and S7, the
induction proofs of two mutants, clock skew, the hand-off SDC check,
the worst-path report, the 17-minute long run and the views comparison
with release 1.0) and then the whole sign-off; it took 45 minutes from an
empty build folder. `make handoff`
builds the hand-off views alone: the GDS, routed DEF, netlists and SPEF in
`build/final`, and in `build/views` the LEF abstract (notch left free, pins
clear), the slow and fast Liberty views, the stand-alone SDC of each mode and
the pin order, which `views/` keeps for the release. `make mutant-proofs`
runs the equivalence proofs of the mutants that change no port.
