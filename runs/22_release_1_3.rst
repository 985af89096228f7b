.. ===========================================================================
.. 22_release_1_3.rst -- memory self-test and release 1.3
.. ===========================================================================

================================================
Runs 22: memory self-test and release 1.3
================================================

Release 1.3 adds the memory self-test of the specification, section 11:
``mbist_ctrl`` and one ``mbist_collar`` per SRAM, started and read at 0x44
to 0x46. This record covers the placement of the new units, the two layout
faults that the first runs showed and their fixes, the checks of the new
function, the testbench changes, and the release built from commit
dadd5c4. The working build below is the build folder of the
working checkout; its routed DEF is byte-identical to the release build's
(section 5).

1. Layout of the new units
==========================

The units add 282 flip-flops and 388 cells after synthesis (49,886 against
49,504 in release 1.2, by the sign-off count). Each collar holds 26 named
cells (its flops and its clock gate), the sequencer 130. ``flow/place.tcl``
places them by query:

- Each collar goes into a strip along the pin edge of its SRAM. The edge is
  the side nearest the macro's ``A_DOUT[0]`` pin, so the strip follows the
  orientation (north of the south row, south of the north row, facing each
  other between the DEM banks).
- The sequencer goes into a 160 um square about the register file, centred
  on the median of the register file's cells after the first global
  placement, at (495, 780) um.

The regions are dissolved after legalization, like the port strips.

1.1 Collar strip against the capture registers (working build, run 25)
-----------------------------------------------------------------------

The first placement put the strip directly outside the macro halo, 4 to
44 um from the pin edge. The capture registers of the line banks, whose read
cycle (F4) has about 1.6 ns of margin, were then pushed back behind it. The
placed design showed four maximum-capacitance violations on ``A_DOUT`` nets
of banks 0 and 2 (0.07 pF against 0.06 pF)::

    u_line_store.g_bank[2].u_sram.u_macro/A_DOUT[1]    0.06    0.07   -0.01 (VIOLATED)

The strip was set back by 30 um (``collar_strip_offset``), so that the
capture registers take the rows at the pins.

========================================= ================ ================ ================
Placed design                             Release 1.2      Strip at halo    Strip set back
========================================= ================ ================ ================
capture registers of bank 2, median y     503 um           531 um           499 um
A_DOUT capacitance violations             0                4                0
setup WNS, clk (placement estimate)       0.834 ns         0.679 ns         0.654 ns
bank_to_tap WNS                           5.571 ns         5.321 ns         5.407 ns
========================================= ================ ================ ================

Hold at placement (-0.576 ns over 339 endpoints) is that of the BIST pins
at the macros before any repair, and the clock tree stage repairs it.

1.2 Overflow at the notch's inner corner (working build, run 26)
----------------------------------------------------------------

The route stage stopped at its own gate, which lets detailed routing start
only on a clean global route::

    global route: overflow 1 tracks, 0 among the banks, setup 0.91315234375 ns, hold 0.10009503173828124 ns
    Error: route.tcl, 229 global route not ready for detailed routing: overflow 1, setup 0.91315234375 ns

The congestion report gave one vertical edge of the gcell (1418.4, 1411.2)
to (1425.6, 1418.4) um, capacity 4 and usage 5, with the nets
``clknet_2_1__f__000471_``, ``clknet_leaf_2__000473_``, ``pix_out_ready``,
``pix_out_sol`` and ``pix_out_valid``. That gcell lies below the notch's
inner corner, where both faces of the output pins meet and the notch's
obstructions leave 1.6 um of the gcell's width free. Within 50 um of the
corner the clock tree stage had placed twelve sg13g2_buf_16 clock buffers
of the output's gated trees, between (1374, 1380) and (1422, 1421) um,
beside the port registers of the output strips. The fix is a hard placement
blockage over the 40 um square inside the corner
(``notch_corner_keepout``), so that the pin wires have the tracks about it.
The clock tree script and the abstract writer, which find the notch as a
hard blockage, now take the one that reaches the die's northeast corner.

With it the global route was clean (overflow 0, 0 among the banks, setup
+1.010 ns, hold +0.100 ns), detailed routing ended with 0 violations after
five optimization passes (664 at the first), and the flow's finish gave
setup +1.181 ns at the slow corner and hold +0.109 ns at the fast one in
function mode. The stages from the floorplan to the finish took 72 s of
wall time on 8 threads.

2. Checks of the working build
==============================

Before the release, the sign-off command was run on the working build in
three parts. All passed::

    signoff run signoff/monoceros_gc.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8
    SIGNOFF PARTIAL monoceros_gc (not signed off): 20 passed; ...
    figures: ... setup_slack_ns=1.1023 hold_slack_ns=0.10298 ...

    signoff run signoff/monoceros_gc.toml --only power,ir,goals -j 4
    PASS  power        4 of 4 items passed, 306 s
    PASS  ir           2 of 2 items passed, 561 s
    figures: power_mw=46.356

    signoff run signoff/monoceros_gc.toml --only gatesim -j 8
    PASS  gatesim      24 of 24 items passed, 149 s

``goals`` failed in the second part only because that part measured no
bench or outline figure. The RTL equivalence now rests on random cycles for
366 of 32,380 compare points, all in the attitude filter, as in 1.2.

The own checks of the new function, on the working build:

================================ =====================================================
Check                            Result
================================ =====================================================
``make mbist-faults``            14 cases pass: stuck-at 0 and 1, rising and falling
                                 transition, three coupling faults, shared and double
                                 address decoding, and bit-mask faults, in line and
                                 DEM banks at addresses 0 and 1023, each report
                                 exact; ``MBIST_MUTANT=tests/mbist/compare_stuck.patch``
                                 fails 13 of 14 (``MBIST FAULTS FAIL: 13 of 14 cases``)
``make mbist-kit-model``         the fault-free test with the kit's SRAM model in
                                 four states from an unknown start, exact report
``make xcheck-rtl``,             every A_BIST_EN and A_BIST_MEN known and low from
``make xcheck-netlist``          0.5 ns after ``rst_n`` falls to the end of the run
                                 (2,454 samples); a collar enable without a reset
                                 fails with 12 unknown samples
``make sram-pins``               every A_DOUT net of the routed netlist has one sink
                                 and leads to its capture flop (2 to 51 bits a bank
                                 through one repair buffer); no self-test cell or net
                                 in the cone of any functional pin; A_BIST_EN and
                                 A_BIST_MEN are a collar flop and ``~test_mode``;
                                 fails on a netlist with a second A_DOUT load and on
                                 one with a collar net in an address cone
``make worst-paths``             paths to the BIST pins in function mode: setup
                                 +5.886 ns (slow), hold +0.132 ns (fast); in shift and
                                 capture no path is timed, since ``test_mode`` holds
                                 the port disabled
``make scan-enable-report``      10,432 loads (10,143 in 1.2), 1,494 cells, 5 to 7
                                 cells from the port to a load, 1.493 to 2.853 ns at
                                 slow
================================ =====================================================

The scan-enable tree was built by ``flow/scan_enable_tree.tcl`` to the
Liberty fanout limit of 8 at every level, by location from the leaves:
1,304 sg13g2_buf_2, 163 sg13g2_buf_4, 21 and 3 sg13g2_buf_8 and the port's
root buffer, 1,492 cells held from later repair (1,451 in 1.2). It has no
slew rule of its own: the cell grows by level from the leaves, and the
sign-off electrical check holds every one of its pins to Liberty's slew and
capacitance limits like any net (28 of 28 items passed). Its worst
slack at the loads in capture is +6.225 ns against ``clk`` and +4.278 ns
against ``reg_clk`` at the slow corner, both set by the 20 ns bound across
the test clocks, and hold +0.516 ns at the fast corner.

3. Testbench
============

The testbench is no longer held equal to a locked copy. Every run, check
and assertion of release 1.2 stays, and the self-test is tested within the
same twelve runs (Monoceros-GC testbench, section 2). Of the 1.2 files, 22
lines were changed or removed, for the reasons below:

- ``rst_n`` and ``reg_rst_n`` of the bench gain the sequences' own reset
  terms (``& memory_rst_n``, ``& memory_reg_rst_n``), as the reset sweep
  already has.
- ``test_mode`` of the design, tied to 0 before, now takes the bench's
  signal, which is 1 only in the flat run's failing tests.
- The programs start once the run's sequence has finished
  (``& memory_test_done``).
- The pixel source, the DEM source and the register master drive the
  ports through a multiplexer on the sequences' activity, so their
  connections were renamed (``source_pix_in_*``, ``source_dem_*``,
  ``master_reg_*``); with no sequence running the ports are as before.
- The error total gains the sequences' errors.
- One sentence of the README was reworded, since the bench now also holds
  the self-test outcomes that the specification states, and the long-run
  table gives the outcomes of the rewritten mutant patches.
- The lock's row of ``tb/pending`` is withdrawn with the lock of the
  testbench.

``git diff 2fba635 HEAD -- tb/`` adds 1,118 lines and removes 22, among
them the new ``tb/tb_memory_test.sv`` (850 lines). Every hunk that removes a
line is listed below, with its replacement::

    tb/README.rst
    @@ -16 +16,2 @@ by the reference model, so the bench holds no expected value of its own
    -beyond the limits and reset values that the specification states.
    +beyond the limits, reset values and self-test outcomes that the specification
    +states.
    tb/README.rst
    @@ -309 +446,4 @@ The two patches are mutants that the sign-off mutant check left alive,
    -because no run of section 2 reaches them. The outcomes are listed below.
    +because no run of section 2 reaches them. Both were written again for the
    +RTL of release 1.3, since the clock-gated counters had moved the lines that
    +they change, and were played again on it. The design as written was played
    +in release 1.2. The outcomes are listed below.
    tb/README.rst
    @@ -318 +458 @@ reg_file_look_clamp_wrap.patch      look clamp count wraps instead of  LONG RUN
    -                                    saturating                         24 s: WAIT_COUNT reads
    +                                    saturating                         33 s: WAIT_COUNT reads
    tb/README.rst
    @@ -321,3 +461,2 @@ geometry_line_bit15.patch           bit 15 of the geometry's next      LONG RUN
    -                                    line stuck at 0                    390 s: late records counted,
    -                                                                       SNAPSHOT_LINE reads 0 and words of
    -                                                                       line 32,768 differ
    +                                    line stuck at 0                    589 s: late records counted and
    +                                                                       SNAPSHOT_LINE reads 0
    tb/monoceros_gc_tb.sv
    @@ -38,2 +40,2 @@ module monoceros_gc_tb;
    -  assign rst_n     = control_rst_n & sweep_rst_n;
    -  assign reg_rst_n = control_reg_rst_n & sweep_reg_rst_n;
    +  assign rst_n     = control_rst_n & sweep_rst_n & memory_rst_n;
    +  assign reg_rst_n = control_reg_rst_n & sweep_reg_rst_n & memory_reg_rst_n;
    tb/monoceros_gc_tb.sv
    @@ -93 +96 @@ module monoceros_gc_tb;
    -    .test_mode     (1'b0),
    +    .test_mode     (test_mode),
    tb/monoceros_gc_tb.sv
    @@ -115 +119 @@ module monoceros_gc_tb;
    -  assign go = powered & prologue_done;
    +  assign go = powered & prologue_done & memory_test_done;
    tb/monoceros_gc_tb.sv
    @@ -180 +207 @@ module monoceros_gc_tb;
    -    .valid        (pix_in_valid),
    +    .valid        (source_pix_in_valid),
    tb/monoceros_gc_tb.sv
    @@ -182,2 +209,2 @@ module monoceros_gc_tb;
    -    .data         (pix_in_data),
    -    .start        (pix_in_sol),
    +    .data         (source_pix_in_data),
    +    .start        (source_pix_in_sol),
    tb/monoceros_gc_tb.sv
    @@ -214 +241 @@ module monoceros_gc_tb;
    -    .valid        (dem_valid),
    +    .valid        (source_dem_valid),
    tb/monoceros_gc_tb.sv
    @@ -216,2 +243,2 @@ module monoceros_gc_tb;
    -    .data         (dem_data),
    -    .start        (dem_start),
    +    .data         (source_dem_data),
    +    .start        (source_dem_start),
    tb/monoceros_gc_tb.sv
    @@ -243,4 +284,4 @@ module monoceros_gc_tb;
    -    .reg_req     (reg_req),
    -    .reg_write   (reg_write),
    -    .reg_addr    (reg_addr),
    -    .reg_wdata   (reg_wdata),
    +    .reg_req     (master_reg_req),
    +    .reg_write   (master_reg_write),
    +    .reg_addr    (master_reg_addr),
    +    .reg_wdata   (master_reg_wdata),
    tb/monoceros_gc_tb.sv
    @@ -385 +463 @@ module monoceros_gc_tb;
    -         + register_errors + output_errors + protocol_errors;
    +         + register_errors + output_errors + protocol_errors + memory_errors;
    tb/pending
    @@ -1 +0,0 @@
    -*    any item may stand open while the testbench is held fixed


The sign-off function checks on the final bench (build of the working
checkout)::

    PASS  bench        16 of 16 items passed
    lines: 99.344 % (at least 90), 1666 of 1677 covered
    branches: 99.092 % (at least 90), 764 of 771 covered
    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (... 2 set aside)

A first draw left one survivor in the new units, A_BIST_MEN stuck high in
``sram_1024x64``. The flat run now raises ``test_mode`` around the end of
element 10 and through a whole test, after which a macro that reads again
fails at element 1 instead of 2, and the patched copy fails (``gave
80010000, expected 80020000``). With ``--seed 2``, one survivor stays:
bit inversion of the cleared fail bits in ``mbist_ctrl``, which changes
MBIST_STATUS only in the cycle after a start is accepted, where no register
read can land. It has no test.

The 12 runs took 21.8 s in Verilator against 15.8 s before, on a loaded
machine. The long-run mutant patches, which no longer applied, were written
again for the present RTL and fail the long run as before (at line 1,985
after 33 s and at line 32,767 after 589 s).

4. Power of a self-test
=======================

``make test-power`` plays one self-test on the routed netlist from
``rst_n`` with the streams idle, takes the activity of the 22,535 cycles in
which both ready outputs are low (225.35 us), and reports power at the
typical corner with the parasitics of the flow's extraction, 98.7% of
227,387 pins annotated. The kit's SRAM view prices an access by the duty
cycles of A_WEN and A_REN as if they were independent, which undercounts a
test in which every cycle is a read or a write. The access view, written at
run time from the kit's view, gives each access its own energy.

========================= ============ =============== ======== ========= ==========
Timer, SRAM view          sequential   combinational   clock    macro     total
========================= ============ =============== ======== ========= ==========
Layout tool, kit view     5.176        1.582           8.169    53.422    68.350 mW
Layout tool, access view  5.176        1.582           8.169    66.117    81.044 mW
OpenROAD, kit view        8.938        1.522           8.170    53.357    71.987 mW
OpenROAD, access view     8.938        1.522           8.170    66.051    84.681 mW
========================= ============ =============== ======== ========= ==========

On the release 1.2 layout with the workload's activity the same method gave
46.222 mW with OpenROAD and 41.143 mW with the layout tool, against the sign-off
figure of 46.346 mW (``make workload-power``). The integration notes
therefore give 84.7 mW, from OpenROAD with the access view, as an analysis
figure of the release build. It rests on the kit's typical SRAM model.

5. Release build and run
========================

Release 1.3 is the layout of commit dadd5c4. A clean clone of that commit
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``. It
took 61 min 30 s of wall time (205 min of CPU, with the long run alone 23
min) and ended::

    SIGNOFF PASS monoceros_gc: 29 passed; not applicable: lock, frozen, levels, faults, record

The clone stood where the locked limits were not visible, so that run
compared no lock. Every own check of the run passed: the placed-design
checks in all three modes, the floorplan and scan targets (utilization
46.16%), equivalence of the placed netlist, the scan shift through all
eight chains, the four-state reset checks of RTL and netlist with the BIST
enables, the fetch latency, the clock crossing, the fault bench (14 cases),
the fault-free test in four states with the kit's model, the SRAM pin check,
the self-test power, the review runs, the induction proofs of two mutants,
clock skew at both corners, the hand-off SDC check of all three modes at
both corners, the worst-path report, the long run (65,601 lines in
134,752,560 cycles, longest line 2,054 cycles) and the views comparison
with release 1.0. Its figures were committed to ``runs/signoff.csv`` at
commit 6225923. The release run, ``signoff run signoff/monoceros_gc.toml
--release -j 8``, on the same build from that commit, with the locked
limits in place, ended::

    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults

in 30 min. A first start of the release run was stopped after its first
checks, because the clone still held the run's own ``runs/signoff.csv`` and
had not taken commit 6225923; it was started again on a clean tree.
``runs/signoff/run8_release_excerpt.txt`` holds one line a check, the main
figures and the bytes and SHA-256 of the GDS (132,751,544 bytes,
``69116bf6...``), the SPEF (102,241,152 bytes, ``6b544c0e...``), the
netlists and the DEF, written by ``scripts/release_excerpt.py``.

The views in ``views/`` are those of this build: the check ``rebuilt``
found all nine equal. The routed, placed and congestion pictures were drawn
from the working build, whose routed DEF is byte-identical to the release
build's (SHA-256 ``8ba08502...``), and ``runs/signoff/worst_paths.txt`` is
the release build's own report.

6. Before and after
===================

Sign-off figures come from the two release runs, layout counts from the
area report (``make area-report`` with the release build) and the DEF, and
the tightest gcells from the route stage's own report.

========================================== ================== ==================
Figure                                     Release 1.2        Release 1.3
========================================== ================== ==================
memory self-test                           none               March C-, 2
                                                              backgrounds and a
                                                              mask element
cells after synthesis (sign-off)           49,504             49,886
flip-flops                                 9,916              10,198
cells placed / routed (without fill)       57,475 / 61,691    57,975 / 61,351
self-test units after synthesis            none               1,175 cells,
                                                              0.0236 mm2
cell area, sign-off                        1.1848 mm2         1.2043 mm2
utilization over the L                     45.77%             46.16%
power at the workload, typical             46.35 mW           46.36 mW
self-test units at the workload            none               0.143 mW
power of a self-test, typical (analysis)   none               84.7 mW
setup slack func slow / typ / fast         0.981 / 2.663 /    1.102 / 2.647 /
                                           3.398 ns           3.355 ns
setup slack shift and capture, slow        1.088 ns           1.220 ns
hold slack, fast, every mode               0.070 ns           0.103 ns
removal, shift and capture, fast           0.124 ns           0.263 ns
recovery, shift and capture, slow          21.511 ns          21.687 ns
bank_to_tap worst slack, slow (own)        5.432 ns           5.554 ns
BIST pins, setup slow / hold fast (own)    tied off           5.886 / 0.132 ns
clock skew, own check slow / fast          0.211 / 0.102 ns   0.255 / 0.105 ns
clock skew, sign-off                       0.213 ns           0.250 ns
port registers off the mean (sign-off)     0.114 ns           0.147 ns
static IR drop, worst rail                 0.33% (3.9 mV)     0.23% (2.8 mV)
global-route overflow, die / banks         0 / 0              0 / 0
tightest gcell, street                     16 of 17, Metal5   17 of 17, Metal5
tightest gcell, gap of the south row       5 of 17, Metal5    6 of 15, Metal4
tightest gcell, gap of the north row       8 of 15, Metal4    8 of 15, Metal4
repair / hold / tie cells                  7,288 / 1,274 /    7,728 / 730 /
                                           2,277              1,596
scan-enable tree / removal delay cells     1,451 / 7          1,492 / 4
clock-tree cells                           2,370              2,427
timed endpoints, excepted endpoints        79,970, 44,664     83,472, 45,826
longest line, sustained run                2,056              2,056
coverage, lines / branches                 99.3% / 99.0%      99.3% / 99.1%
mutants all / control                      27 of 30, 20 of 20 27 of 30, 19 of 20
DRC (main rules), LVS, antennas            0, clean, 0        0, clean, 0
========================================== ================== ==================

The own clock-skew figures of 1.2 are those of its release build (section
7 of the 1.2 record). The tie cells fell because the BIST pins, which 1.2
tied off, are now driven; the odd bits of A_BIST_BM keep a tie each. The
own clock skew rose from 0.211 to 0.255 ns at the slow corner and stays
within the script's bound of 0.30 ns. Hold repair needed
fewer cells than in 1.2; the BIST pins' hold at the macros is met with
0.132 ns at the fast corner. The worst setup path in function mode is
still the attitude filter's product to its accumulator.

7. Open
=======

- The kit's extra DRC rules (``signoff run
  signoff/monoceros_gc_full_drc.toml --only drc -j 2``) were started at
  05:16 on a copy of the working build's GDS, DEF and synthesized netlist,
  since they take over four hours and the release run ended at 06:58. That
  GDS differs from the release build's by its file dates alone: a
  comparison of the two streams with the dates of the 246 BGNLIB and BGNSTR
  records left out found all 13,755,434 records equal. No result is
  recorded here, and until one is, the extra rules stand unchecked on the
  1.3 layout.
- The fault bench's SRAM model has no row and column layout, so no run
  shows what the address bits in the checkerboard gain.
- The specification does not say in which of the 22,535 cycles the first
  access falls, so the flat run's failing tests accept a first access from
  one cycle before to seven after the first cycle with the ready outputs
  low.
- The self-test's power rests on the kit's typical SRAM view and on the
  access view derived from it, and the two timers differ on flip-flop power
  (section 4).
