# Monoceros-GC

Monoceros-GC is the geometric corrector of one 2,048-pixel swath segment of a
pushbroom imager. It keeps an attitude estimate from gyro samples and
star-tracker quaternions, intersects 33 look rays per output line with a DEM,
interpolates a source line and column for every output pixel to 1/32, and
resamples the input with a 4x4 cubic kernel at one output pixel per clock. It
is a flat IHP SG13G2 block at 100 MHz (slow corner, 1.08 V, 125 C) with six
1024x64 SRAMs, shaped as an L around the compressor that takes the northeast
quarter of its bounding square.

![Routed layout of revision 0x02](runs/monoceros_gc_0x02_routed.png)

## Status

Release 1.4.1 is metal revision 0x02 of the 1.4 base layers, built by the
ECO stage from commit 23d2676 on the routed 1.4 database; its figures come
from that layout. `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder of a clean clone (118 min) passed every own check of both
revisions, ended `SIGNOFF PASS monoceros_gc: 30 passed` for the base, and
failed the ECO configuration on `rebuilt` alone, since the committed views
of revision 0x02 came from an earlier ECO layout; the views of that build
were committed (4448cdb). The release runs from that checkout on the same build ended `SIGNOFF PASS
monoceros_gc: 31 passed` for the base and `SIGNOFF PASS monoceros_gc_eco:
32 passed` for revision 0x02, with nothing open (`runs/24_release_1_4_1.rst`,
`runs/signoff/run11_release_excerpt.txt`, which gives the sizes and
checksums of both GDS and of the ECO's SPEF). The 1.4 base was rebuilt in
the same run and keeps its release GDS (SHA-256 `764794e7...`, `make
base-gds-check`) and its own sign-off. Revision 0x02 adds BLOCK_LINES
(0x40), whose field PERIOD marks every 16th, 8th or 32nd output line with
`pix_out_block` (16 after reset, as before), and reads ID 0x4D47_4302
(specification, section 12; interface, section 9.6). It is made of 40
spare cells in 9 groups and 86 rerouted nets, with no cell added, moved or
removed, and changes the masks Via1 to Via4 and Metal2 to Metal5 only
(`make mask-compare`; integration notes, section 12.2). Its sign-off
configuration, `signoff/monoceros_gc_eco.toml`, holds ports, base layers,
pins, pin order, outline, TopMetal1 and TopVia1 frozen against the 1.4
routed DEF. The kit's extra DRC rules, run on the revision 0x02 GDS (SHA-256
`5a2dbf04...`) in a run of their own, passed, 862 rules with no marker, in
5 h 8 min (`runs/signoff/run12_extra_drc_excerpt.txt`). The testbench, the model and the cases of 1.4 are
unchanged; revision 0x02 runs them as patches in `eco/`, applied to a copy
in the build folder, and `signoff lock` passes.

The `bank_to_tap` path group holds the line banks' read data from the
capture registers to the tap registers, directly and through the window
registers (integration notes, section 6.2). `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder of a clean clone of
1006403 rebuilt both GDS with their release checksums, passed every own
check, `make bank-to-tap-check` and `make eco-bank-to-tap-check` among
them, and ended `SIGNOFF PASS` for both
configurations (30 and 31 passed, `runs/25_bank_to_tap_group.rst`). The
release runs from cbf8ba1 on that build ended `SIGNOFF PASS monoceros_gc:
31 passed` and `SIGNOFF PASS monoceros_gc_eco: 32 passed`, with nothing
open (`runs/signoff/run13_release_excerpt.txt`, with the same GDS, SPEF and
netlist checksums as release 1.4.1). The table gives the targets of the specification
against what the revision 0x02 layout measured in that build; where 1.4's
figure differs it is given in parentheses.

| Target | Limit | Measured on revision 0x02 | Source |
|---|---|---|---|
| Clock, slow corner (1.08 V, 125 C) | 10 ns, WNS >= 0 | setup slack +1.188 ns (func), +1.784 ns (shift and capture, 40 ns; 1.4: +2.025) | sign-off slack |
| Hold, every corner and mode | >= 0 | +0.090 ns in func, shift and capture (fast corner) | sign-off slack |
| Recovery / removal of the resets in shift and capture | >= 0 | +19.956 ns (slow) / +0.246 ns (fast), at every reset pin | sign-off slack |
| Setup / hold uncertainty | 0.30 / 0.05 ns core, 0.60 ns port | as the limits, in the SDC of each mode | sign-off sdc |
| Port budgets by interface | as the limits | all met, from the mean clock arrival; `scan_en` 10.0 ns against each test clock in capture | sign-off sdc, slack |
| Bank-to-tap paths, own group | setup >= 0 | +5.163 ns (func, slow; 1.4: +5.173); by leg, direct +5.163, into the window registers +7.135, out of them +6.399 | sign-off slack, `make eco-bank-to-tap-check`, worst paths |
| Outline, pins, layers | as release 1.0 | 2,840 um square, 8,065,600 um2; pins, pin order, pin layers and supply pins as in 1.0 and 1.4 | sign-off frozen and goals, `make eco-compare-views` |
| Line time, sustained run | <= 2,500 cycles | 2,056 cycles at PERIOD 0; 2,054 over 65,601 lines in the long run | testbench `workload`, `make eco-long-run` |
| Tap fetch | <= 5 cycles | 5 cycles (RTL unchanged there) | `make fetch-check` |
| Bit-exact to the model | every word | 12 runs in both simulators, PERIOD cases included, and the long run | sign-off bench, `make eco-bench-sim`, `make eco-long-run` |
| Starting utilization over the L | 46 +- 1% | 46.63%, as 1.4 (no cell added) | `make targets` |
| Global-route overflow between the banks | 0 | 0: the base's route is unchanged, and the ECO's global route of the changed nets ends with no overflow (330 gcell edges short in its first pass); no router marker | route judgement, ECO route log and check |
| Static IR drop per rail | <= 3% | 0.23% (2.81 mV) | sign-off ir |
| Clock skew / port registers off mean | <= 0.30 ns own bound | 0.251 ns (slow; 1.4: 0.242), 0.129 ns (fast) | `make eco-clock-skew`, sign-off |
| DRC, LVS, antennas | clean | 0 markers (main rules, and the 862 extra rules in a run of their own), LVS clean, 0 antennas; 0 router markers on the changed nets | sign-off drc, lvs, antenna; extra rules `runs/signoff/run12_extra_drc_excerpt.txt` |
| Coverage | 90% lines and branches | 99.35% lines / 99.10% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; no survivor in the new logic | sign-off mutants |
| Metal-only change | no cell added, moved or removed | 0 added, 0 removed, 0 moved; 86 nets rerouted (cap 86) | sign-off goals and frozen |
| Scan | full scan, 8 chains | 7 + 1 chains unchanged, with the three used spare flops; shift simulated | `make eco-scan-sim` |
| Memory self-test | every cell of the six SRAMs | as 1.4 (RTL unchanged there) | sign-off bench |
| Metal revision | ID[7:0] from its own tie cells | 0x02: bits 0 and 1 from their opposite cells | `make spare-check-eco`, testbench `registers` |
| Power at the workload | within 0.1 mW of 1.4's 47.14 mW | 47.145 mW typical, +0.004 mW | sign-off power |
| Size | about 32,000 cells | 49,859 after the reference synthesis of the patched RTL; routed cells as 1.4 (64,790) | sign-off size |

Changed from release 1.4 (`runs/24_release_1_4_1.rst`): `eco/` holds the
patches of revision 0x02 (RTL, model, testbench, cases) and `eco/eco.mk`
the stage that maps them onto spare cells. `flow/eco_metal.tcl` finds the
spares and every tapped net by query, counts the cells by kind against
their groups before any edit, lifts the hold on exactly the cells and nets
that it changes and checks them against its plan; `flow/eco_route.tcl`
routes the changed nets alone with every other wire held as special wiring,
and `flow/eco_splice.py` splices their wires into the layout. The spare
check gained a mode for used spares, the mask comparison is new, and the
SPEF is written with a fixed date, so its checksum can be reproduced. The
self-test power (`make test-power`) reads the unscaled extraction (85.21 mW,
against 85.52 mW from the slow corner's scaled SPEF). Seed-2 mutant 98 is
proved equivalent by `make settle-iteration-induction`. The picture
`runs/monoceros_gc_0x02_eco.png` shows the used spares and the changed
nets over the layout.

Open items, none of which the sign-off command judges:

- Size: the block is 57% over the planned 32,000 cells at `KERNEL_COLUMNS = 4`.
  Flops take 56% of the standard-cell area and arithmetic another 19%, and
  both follow from the specification's structure (`runs/16_area_recovery.rst`,
  section 6). The locked limits allow 64,000 cells, looser than the
  requirement's 32,000; the limit is noted, not changed.
- Density rules were not checked; they belong to the chip's fill. The
  kit's extra DRC rules, which the release run leaves out above 10,000
  cells, passed on the revision 0x02 GDS (`signoff run
  signoff/monoceros_gc_eco_full_drc.toml --only drc`, 5 h 8 min) and on the
  1.4 release GDS (5 h 36 min), as on the 1.0 and 1.1 layouts. They have no result on the 1.2 and 1.3 layouts, whose
  runs were stopped before they finished.
- Spare gates are not reached by scan until a change connects them, since
  their inputs are tied; spare flops are. Revision 0x02 took 40 spares, and
  1,319 of the 62,178 functional cells no longer have an unused spare of
  every kind within their radius (`make spare-check-eco`); the radius is
  judged on the base alone.
- Four spare groups stand where no functional cell lies within 150 um
  (g091 at the east end of the east arm, g117, g131 and g133 in the
  north-west above DEM bank 1), none with a flop. Moving them belongs to a
  later base-layer release.
- The own review cases `k_commit_repeat`, `l_tile_loading` and
  `m_dropped_writes` run on the 1.4 RTL only; no case applies `rst_n` after
  line 16 of a PERIOD run.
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
- A mutant draw with `--seed 2` leaves three survivors on the 1.4 bench.
  Mutant 7 (the self-test's cleared fail bits) is proved equivalent over
  both clocks by `make mbist-status-induction` for resets of their minimum
  lengths; a `reg_rst_n` of one edge in test mode shows it. Mutant 10 (a
  shadow register written while a commit is pending) is caught by the own
  case of `make dropped-writes`, outside the locked bench. Mutant 98 (the
  settle phase's case match of the geometry's iteration count) is proved
  equivalent by k-induction in `make settle-iteration-induction`
  (`runs/mutant_proofs.rst`, section 9).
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
| `views/` | hand-off views of release 1.4: LEF abstract, slow and fast Liberty of the function and capture modes, SDC by mode, pin order; `views/revision_02` the same for metal revision 0x02 |
| `eco/` | patches of revision 0x02 (RTL, model, testbench, cases), the patched copy's design description and the ECO's make rules |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases, model check, scan, reset, fetch and crossing benches, the memory self-test's fault bench, the self-test's power bench, the dropped-writes case, induction proofs, mutant patches, tie cell models of the compiled benches |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | layout stages: floorplan, grid, scan, placement with the spare groups, clock tree, routing, finish, corner parasitics, GDS, views, and the metal-only ECO (mapping onto spares, route of the changed nets, splice, finish) |
| `scripts/` | own checks and reports: utilization, floorplan and scan targets, chains, clock skew, scan-enable tree, SRAM pins, spare cells and revision field (with used spares), mask comparison, ECO route check, self-test power, worst paths, used spare flops' paths, timing model comparison, spare and ECO pictures, release excerpt |
| `signoff/` | sign-off configurations of release 1.4 and of revision 0x02, the extra-DRC configurations, locked limits and the pending list |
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
placed netlist with the RTL, the early sign-off of the placed design in
all three modes, and the testbench of revision 0x02 on the patched copy
(`make eco-bench`). `.ci/run` passed in 7 min 37 s in a fresh clone of
commit a3e1339, run with an empty `HOME` and no other environment than
`PATH`; later commits change documents only.

`make signoff` rebuilds every stage of release 1.4 to GDS and the hand-off
views, then revision 0x02 on it, runs the
project's own checks (placed-design checks, targets, equivalence, scan
shift, reset unknowns, fetch latency, the clock crossing, the self-test's
fault bench, SRAM pins, the spare check and its bad copies, test power, the
review runs S5 and S7, the dropped-writes case, the induction proofs of
three mutants, clock skew, the hand-off SDC check, the worst-path report in
every mode, the bank_to_tap check and its bad copy, the long run and the
views comparison with release 1.0), the
own checks of revision 0x02 (`make eco-own-checks`: the base GDS checksum,
the patched bench in the four-state simulator, equivalence, scan shift,
reset unknowns, clock skew, the hand-off SDC check, worst paths with the
used spare flops' scan paths, the bank_to_tap check, views against release
1.0, the long run, the
spare check with used spares and its bad copy, the mask comparison and its
bad copy) and then both sign-off configurations; it took 2 h 40 min from an
empty build folder of 1006403. `make eco-layout` builds revision
0x02 alone on the routed base (`build/eco`), `make eco-handoff` its views,
and `make eco-picture` draws its used spares and changed nets. `make handoff` builds the hand-off views alone: the GDS, routed DEF,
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
