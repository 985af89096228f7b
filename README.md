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

Release 1.4 is the routed layout of commit 622978c, and its figures come from
that layout. `make signoff SIGNOFF_FLAGS=--record` from an empty build folder
passed every own check and ended `SIGNOFF PASS monoceros_gc: 30 passed`, and the release run,
`signoff run signoff/monoceros_gc.toml --release` on that build from commit
b621436, ended `SIGNOFF PASS monoceros_gc: 31 passed` with nothing open, in three timed
modes: `func`, `shift` and `capture` (`runs/23_release_1_4.rst`,
`runs/signoff/run9_release_excerpt.txt`). The kit's extra DRC rules, run on
the same GDS (SHA-256 `764794e7...`) in a run of their own, passed, 862 rules with no marker, in 5 h 36 min
(`runs/signoff/run10_extra_drc_excerpt.txt`). The outline, notch, pin
order, pin layers and supply pins equal those of release 1.0, shown by
`make compare-views` against the 1.0 abstract in `runs/release_1.0`. The
testbench is held to the locked copy of release 1.3 and passes unchanged;
`signoff lock` passes, and `tb/pending` keeps one own row (the failing
`make mutant-proofs`, below). The table gives the targets of the
specification against what the 1.4 layout measured, from the release build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 10 ns, WNS >= 0 | setup slack +1.188 ns (func), +2.025 ns (shift), +2.025 ns (capture, 40 ns) | sign-off slack |
| Hold, every corner and mode | >= 0 | +0.090 ns in func, shift and capture (fast corner) | sign-off slack |
| Recovery / removal of the resets in shift and capture | >= 0 | +19.937 ns (slow) / +0.245 ns (fast), at every reset pin | sign-off slack |
| Setup / hold uncertainty | 0.30 / 0.05 ns core, 0.60 ns port | as the limits, in the SDC of each mode | sign-off sdc |
| Port budgets by interface | as the limits | all met, from the mean clock arrival; `scan_en` 10.0 ns against each test clock in capture | sign-off sdc, slack |
| Outline | at most 8,065,600 um2 | 2,840 um square, 8,065,600 um2, pins as in 1.0 | sign-off goals, `make compare-views` |
| Line time, sustained run | <= 2,500 cycles | 2,056 cycles over 257 lines, 2,054 over 65,601 | testbench `workload`, `make long-run` |
| Geometry program per line | <= 2,000 cycles | 1,643 cycles | testbench, GEOM_CYCLES |
| Tap fetch | <= 5 cycles | 5 cycles for all 28,672 coordinates | `make fetch-check` |
| Bit-exact to the model | every word | 12 runs in both simulators, and the long run | sign-off bench, `make bench-sim`, `make long-run` |
| Starting utilization over the L | 46 +- 1% | 46.63% placed at the fixed outline, spare cells included | `make targets` |
| Global-route overflow between the banks | 0 | 0 (0 on the whole die) | route judgement |
| Static IR drop per rail | <= 3% | 0.21% (VDD), 0.23% (VSS) | sign-off ir |
| Clock skew / port registers off mean | <= 0.30 ns own bound | 0.242 ns (slow), 0.129 ns (fast) / 0.080 ns (func, slow), 0.134 ns (shift and capture, slow) | `make clock-skew`, sign-off |
| DRC, LVS, antennas | clean | 0 markers (main rules, and the 862 extra rules in a run of their own), LVS clean, 0 antennas | sign-off drc, lvs, antenna; extra rules `runs/signoff/run10_extra_drc_excerpt.txt` |
| Coverage | 90% lines and branches | 99.3% / 99.1% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants |
| Scan | full scan, 8 chains | 10,276 flops (78 of them spare) in 7 + 1 chains of equal length, shift simulated; capture timed | `make scan-sim`, sign-off slack |
| Memory self-test | every cell of the six SRAMs | March C- with two backgrounds and a mask element, 22,535 cycles; 14 fault cases reported exactly, first access in cycle 5 | sign-off bench, `make mbist-faults` |
| Spare cells | a spare of each kind near every cell | 143 groups, 2,652 cells; every functional cell within 147 um of each spare gate kind and 223 um of a spare flop (radii 150 and 240 um) | `make spare-check` |
| Metal revision | ID[7:0] from its own tie cells | 0x01, 8 tie cells on 8 nets, opposite cells beside them | `make spare-check`, testbench `registers` |
| Power at the workload | within 1 mW of 1.3's 46.36 mW | 47.14 mW typical, +0.79 mW | sign-off power |
| Size | about 32,000 cells | 50,186 after synthesis, 60,867 placed, 64,790 routed | sign-off size |

Changed from release 1.3 (`runs/23_release_1_4.rst`): the layout carries
143 groups of spare cells and a metal revision field, so that a fault found
after the masks are made can be fixed in the metal layers alone (floorplan
description, section 9; integration notes, section 10). Each group holds
NAND2, NOR2, inverters, A21OI, O21AI, A22OI, XNOR2, MUX2, a BUF4, two
antenna diodes and four ties, with every input tied low, on a 200 um grid
over the standard-cell area and beside the geometry, the register file, the
pixel output and the self-test sequencer, one on `reg_clk`. The grid groups
carry one scan flop in a checkerboard and the other groups two, 78 flops on
the free-running clock tree, the reset and the scan chains of their domain;
two flops in every group raised the workload's power by 2.52 mW, over the
1 mW allowed. ID[7:0] comes from `revision_cells`, one tie cell a bit with
the opposite cell beside it, held from synthesis on and fixed beside the
read multiplexer (specification, section 4.4). The slow and fast SPEF and
timing models now carry sign-off's corner scaling of wire capacitance
(x1.12, x0.88), the GDS is written with fixed dates so that a rebuild gives
the same checksum, and the specification gives the self-test's first and
last access (cycles 5 and 22,532).

Open items, none of which the sign-off command judges:

- Size: the block is 57% over the planned 32,000 cells at `KERNEL_COLUMNS = 4`.
  Flops take 56% of the standard-cell area and arithmetic another 19%, and
  both follow from the specification's structure (`runs/16_area_recovery.rst`,
  section 6). The locked limits allow 64,000 cells, looser than the
  requirement's 32,000; the limit is noted, not changed.
- Density rules were not checked; they belong to the chip's fill. The
  kit's extra DRC rules, which the release run leaves out above 10,000
  cells, passed on the 1.4 release GDS (`signoff run
  signoff/monoceros_gc_full_drc.toml --only drc -j 4`, 5 h 36 min) as on the 1.0
  and 1.1 layouts. They have no result on the 1.2 and 1.3 layouts, whose
  runs were stopped before they finished.
- Spare gates are not reached by scan, since their inputs are tied; spare
  flops are. No metal-only change has been made, so the method of the
  integration notes (section 10), which routes only the changed nets with
  every other net held, is untried, and the clock skew and hold after such a
  change are unknown.
- The spare flops stand in half the grid groups, so their radius (240 um)
  is larger than the gates' (150 um).
- The memory self-test does not reach the SRAMs' functional pins A_MEN,
  A_WEN, A_REN, A_ADDR, A_DIN and A_CLK or their wires from the last scan
  flop, and neither does scan, since the macro's own multiplexer selects its
  BIST pins and `test_mode` disables both ports; only functional traffic
  through the block's ports exercises them (specification, section 11.7). In
  capture a pattern generator treats the macros' read data as unknown.
- The own fault bench (`make mbist-faults`) checks at every macro that the
  self-test's first access falls exactly in cycle 5 and its last in cycle
  22,532, counted from the first cycle with the ready outputs low. The
  locked sign-off testbench still accepts a first access from one cycle
  before to seven after that cycle. The fault bench's SRAM model has no row
  and column layout, so no run shows what address bits 0 and 1 in the
  checkerboard gain.
- A mutant draw with `--seed 2` leaves three survivors. Mutant 7 (the
  self-test's cleared fail bits) is proved equivalent over both clocks by
  `make mbist-status-induction` for resets of their minimum lengths; a
  `reg_rst_n` of one edge in test mode shows it. Mutant 10 (a shadow
  register written while a commit is pending) is caught by the own case of
  `make dropped-writes`, outside the locked bench. Mutant 98 (the geometry's
  iteration count) changes no port by reasoning and a simulation assertion,
  without a proof (`runs/23_release_1_4.rst`, section 4).
- `test_mode` is static in every mode and has no timing arc in either pair
  of Liberty views. The capture views time `scan_en`, the scan ports and the
  resets at the test clock; `scan_en` crosses between the two test clocks
  under a 20 ns bound, as the tester fixes no phase between them.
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
  specified 20 ns.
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
- The RTL equivalence in the sign-off run is not a full proof: some compare
  points in the attitude filter rest on 20,000 random cycles. Their number
  is not fixed, since it depends on how far the proofs get, which varies
  with the machine's load. The release run and the `make signoff` run of
  its build each gave 367 of 32,380, the working build's run of the same
  layout 367, and the 1.3 release run 366.
- The SRAM models are the kit's, so figures that rest on them (the read
  cycle, power) carry the kit's characterization. The self-test's power is
  an estimate from the typical view, with each access at its own energy
  (`runs/22_release_1_3.rst`, section 4).
- The netlist, SPEF and GDS stay in the build; their sizes and checksums are
  in `runs/signoff/run9_release_excerpt.txt`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review and integration notes (reStructuredText) |
| `views/` | hand-off views of the release: LEF abstract, slow and fast Liberty of the function and capture modes, SDC by mode, pin order |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases, model check, scan, reset, fetch and crossing benches, the memory self-test's fault bench, the self-test's power bench, the dropped-writes case, induction proofs, mutant patches, tie cell models of the compiled benches |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | layout stages: floorplan, grid, scan, placement with the spare groups, clock tree, routing, finish, corner parasitics, GDS, views, ECO |
| `scripts/` | own checks and reports: utilization, floorplan and scan targets, chains, clock skew, scan-enable tree, SRAM pins, spare cells and revision field, self-test power, worst paths, timing model comparison, spare picture, release excerpt |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: commands, synthesis and equivalence scripts, versions |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), whose
verdict `SIGNOFF PASS` alone is a sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. OpenROAD draws the layout pictures and gives the
self-test's power a second reading, and extracts the corner parasitics of
the hand-off, ImageMagick the congestion map from the route stage's gcell
report, KLayout merges the GDS and draws the spare groups, OpenSTA reads the
hand-off SDC in its check, Verilator runs the long run, the review runs and
the dropped-writes case, SymbiYosys with z3 runs the induction proofs of
three mutants, and Python 3 runs the model and the scripts (NumPy for the
congestion map and the spare check). The IHP SG13G2 kit is read in place
from `$PDK_ROOT`.

## Use

`make test` runs what every landing runs, and what `.ci/run` calls: the
model check, the testbench with coverage and mutants, the four-state
simulator runs, the reset, fetch and clock-crossing benches, the memory
self-test's fault bench, synthesis to the placed and stitched design with
its checks (constraints in all three modes, macros, supplies, floorplan and
scan targets, SRAM pins, spare cells and revision field), equivalence of the
placed netlist with the RTL, and the early sign-off of the placed design in
all three modes. It took 7 min 30 s in a fresh clone of commit 512f9ea with
an empty `HOME`.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
project's own checks (placed-design checks, targets, equivalence, scan
shift, reset unknowns, fetch latency, the clock crossing, the self-test's
fault bench, SRAM pins, the spare check and its bad copies, test power, the
review runs S5 and S7, the dropped-writes case, the induction proofs of
three mutants, clock skew, the hand-off SDC check, the worst-path report in
every mode, the long run and the views comparison with release 1.0) and then
the whole sign-off; it took 75 minutes from an empty build folder for release
1.4. `make handoff` builds the hand-off views alone: the GDS, routed DEF,
netlists and SPEF of each corner in `build/final`, and in `build/views` the
LEF abstract (notch left free, pins clear), the slow and fast Liberty views
of the function mode and of the capture mode, the stand-alone SDC of each
mode and the pin order, which `views/` keeps for the release.
`make compare-timing-models` writes the timing models again from unscaled
parasitics and prints the change of every boundary arc. `make spare-picture`
draws the spare groups over the placed layout. `make scan-enable-report`
reports the `scan_en` tree in the capture mode at both corners.
`make mutant-proofs` runs the equivalence proofs of the mutants that change
no port.
