.. ===========================================================================
.. 21_release_1_2.rst -- capture mode, test-mode resets and release 1.2
.. ===========================================================================

=======================================================
Runs 21: capture mode, test-mode resets and release 1.2
=======================================================

Release 1.1 was timed in the function and shift modes. This record covers
the third mode, ``capture`` (``test_mode`` high, ``scan_en`` timed), the
recovery and removal of the resets in test mode, the layout changes that the
new checks called for, and the release built from them. Each sign-off run
below was ``signoff run signoff/monoceros_gc.toml --only
sdc,constrained,exceptions,slack,electrical,clocks,crossings -j 8`` (``-j 6``
for the last) on the build named, unless the section says otherwise.

1. Constraints
==============

``constraints/monoceros_gc.capture.sdc`` sets the mode and sources the
common file, as the other two do. In capture:

- ``test_mode`` is held high by case analysis and ``scan_en`` is not held.
- ``scan_en`` carries the specification's budget, 0.0 to 10.0 ns, against
  the mean arrival of ``clk`` and, with ``-add_delay``, of ``reg_clk``, so
  that each clock's scan flops and clock-gate test pins are timed against
  their own clock.
- Its arrival after one clock's edge at the other clock's pins is a
  crossing between two test clocks of no fixed phase. It keeps a bound of
  20 ns (half the test period) with ``-ignore_clock_latency``, and its hold
  side is false, since the budget against the pin's own clock checks hold.
- The other budgets are those of shift; the scan ports carry 10.0 ns.

In shift and capture both resets are now timed inputs of their domain's
test clock (``rst_n`` on ``clk``, ``reg_rst_n`` on ``reg_clk``) with the
budget of the scan ports, 0.0 to 10.0 ns, in place of the function mode's
maximum delay with its hold side false. The sign-off command's rules for
asynchronous inputs allow this: an input that the SDC times against a clock
is taken as synchronous unless a ``[[crossing]]`` names it, so the reset
entry of the crossings keeps ``modes = ["func"]`` and the test-mode entry of
1.1, scheme ``other``, is gone. Recovery and removal are therefore timed at
every reset pin in shift and capture, at the slow, typical and fast corners,
by the sign-off run itself, and no own timing script stands in for it. The
limits give the resets no budget, so the sign-off configuration adds a
``[[timing.port]]`` entry for them in shift and capture, which tightens the
limits' ``"*"`` entry.

2. Trial on the release 1.1 layout
==================================

The first run read a draft of these constraints on the build of the 1.1
layout (sources of 5df8be8), in which ``scan_en``'s arrival across the
clocks was a false path instead of a bound (run ``cap1``). It failed three
checks::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    PASS  slack        63 of 63 items passed
    FAIL  constrained  25 of 26 items passed
            fail crossings/capture: clk to reg_clk: no bound on the paths to u_port_reset.stages[0]$_DFF_PN0_/SCE,
            u_port_reset.stages[1]$_DFF_PN0_/SCE and 82 more; reg_clk to clk: no bound on the paths to
            u_att_filter.accumulator[0]$_DFF_PP0_/SCE, u_att_filter.accumulator[10]$_DFF_PP0_/SCE and 10057 more
    FAIL  sdc          28 of 30 items passed
            fail input_delay/shift: reg_rst_n, rst_n: no [[timing.port]] gives input_ns
            fail input_delay/capture: reg_rst_n, rst_n: no [[timing.port]] gives input_ns

Slack passed, but thinly in the new checks at the fast corner:

========================== ============ ====================================================
Item                       Slack        Path
========================== ============ ====================================================
hold/capture/fast          +0.018 ns    ``scan_en`` to ``u_core_reset.stages[1]`` SCE, no
                                        cell between
removal/shift, /capture,   +0.038 ns    ``rst_n`` to ``u_core_reset.stages[0]`` RESET_B
fast
setup/capture/slow         +2.004 ns    the register-port crossing, as in shift
========================== ============ ====================================================

Causes and fixes:

- The crossing failure came from the draft's false paths, which removed the
  bound that the command keeps on every crossing. The bound of section 1
  replaced them.
- The reset budgets were added to the sign-off configuration (section 1).
- ``scan_en`` had no port buffer: the port drove the slew repair's buffers
  and, directly, the SCE pins of the reset synchronizer beside it. Walking
  the net (``scripts/scan_enable_report.tcl`` on that build, capture mode)
  found 1,755 buffers and inverters, 0 to 20 cells from the port to a load,
  and 0.004 to 6.758 ns from port to load at the slow corner. Function-mode
  repair never times this net, since ``scan_en`` is constant there. The fix
  is a tree of its own (section 3).
- The removal margin at the synchronizer flops, which take the raw reset a
  few cells from its port, is padded in a capture-mode stage (section 3).

3. Layout at cause
==================

3.1 Scan-enable tree
--------------------

``flow/scan_enable_tree.tcl`` runs in the placement stage, after the chains
are stitched and before slew repair. It takes out the buffers and inverter
pairs that the placer's own repairs had put on the net (1,743 cells, every
load behind an even number of inverters), puts every load back on the port's
net, and builds a tree by location: the loads are split along the wider
side into groups of at most 8 (Liberty's fanout limit), each group gets a
buffer at its centre, and the buffers are grouped again until a root
buffer at the port drives the rest. It built 1,268 sg13g2_buf_2, 159
sg13g2_buf_4, 23 sg13g2_buf_8 and an sg13g2_buf_16 at the root, five cells
from the port to each of the 10,143 loads (9,916 scan flops and 227
clock-gate test pins). The root is the port's buffer.

Its first run found only 3 loads on the port's net: the placer's
timing-driven passes had already buffered it. Taking those cells out first
cured that.

The first full build with the tree (commit 7d98d36, run ``cap2``) passed all
seven checks, but the tree did not survive the clock tree stage: the walk
of each stage's database found it intact after placement and, after the
clock tree stage, 1,775 cells, 3 to 18 cells from port to load and up to
6.458 ns at the slow corner. Timing repair in the function mode sees no path
through the tree, so it sized the tree's buffers down for area and slew
repair refilled the nets with chains of small cells. The tree's buffers are
now held (``set_dont_touch``) once the placement's slew repair has run
(commit b4f2d3a). The routing stage's repair still added 8 buffers on long
tree nets, so the routed tree has 1,459 cells, 5 to 7 from port to load.

``make scan-enable-report`` on the build of b4f2d3a (capture mode, the
flow's own extraction, one corner a session), against the 1.1 layout:

=============================== =================== ===================
Figure                          Release 1.1 layout  Commit b4f2d3a
=============================== =================== ===================
tree cells                      1,755               1,459
cells from port to a load       0 to 20             5 to 7
port to load, slow              0.004 to 6.758 ns   1.467 to 2.703 ns
port to load, fast              0.004 to 2.827 ns   0.724 to 1.328 ns
worst hold at the loads, fast   +0.035 ns (clk)     +0.541 ns (clk)
=============================== =================== ===================

The report fails when a load is reached by no timed path; read with the
shift constraints, where ``scan_en`` is held, it ended ``SCAN_EN FAIL: 10143
of 10143 loads are reached by no timed path`` with exit status 1.

3.2 Capture-mode repair
-----------------------

``flow/test_repair.tcl`` is a stage of its own between the clock tree and
routing, since one session holds one mode's constraints. It reads the
capture constraints and runs hold repair to the flow's margin of 0.10 ns
(8 hold buffers on the build of b4f2d3a). Hold repair does not pad
removal, so each reset pin whose removal slack is under 0.25 ns on the
placement estimates gets a delay cell (sg13g2_dlygate4sd1_1) before it, for
at most three rounds. On the first build the estimates read 0.161 ns at
``u_core_reset.stages[0]`` where the routed design gave 0.035 ns at the fast
corner, hence the wider margin. Seven delay cells went in over three
rounds: two before each stage of ``u_port_reset``, two before
``u_core_reset.stages[0]`` and one before its ``stages[1]``.

A setup repair in the capture mode was tried before the tree existed, to
mend the 17-cell chain of ``scan_en`` that missed the 20 ns crossing bound
by 0.249 ns on the estimates. It resized 4,544 cells (3,091 of them down),
removed 908 buffers and rebuilt 260 cones of logic across the design, since
at 40 ns every other path had slack to give for area. That would have cost
the function mode, so it was dropped and the tree took its place (row 24 of
the table of runs; the flow's estimates were its only figures, capture setup
from -0.249 to +3.860 ns at the slow corner).

3.3 Sign-off of the new layout
------------------------------

Run ``cap3`` on the build of b4f2d3a passed all seven checks (63 slack items,
26 constrained, 30 sdc, 28 electrical, 24 clocks, 3 exceptions, 7
crossings). Against ``cap1``:

====================================== ============== ==============
Item                                   cap1 (1.1)     cap3 (b4f2d3a)
====================================== ============== ==============
setup func slow                        +1.096 ns      +0.981 ns
setup shift / capture slow             +2.004 ns      +1.088 ns
hold func fast                         +0.096 ns      +0.070 ns
hold capture fast                      +0.018 ns      +0.070 ns
removal shift / capture fast           +0.038 ns      +0.124 ns
removal shift / capture slow           +0.168 ns      +0.325 ns
recovery shift / capture slow          +21.722 ns     +21.511 ns
clock skew (sign-off)                  0.237 ns       0.213 ns
port registers off the mean            0.126 ns       0.114 ns
====================================== ============== ==============

The worst function-mode setup path stays in the attitude filter's
accumulator, 0.115 ns shorter of slack than in 1.1; the worst hold at the
fast corner is on a scan-chain link (``u_geometry.g_slot[2].u_e.q[25]`` to
the SCD pin of ``g_slot[3].u_e.q[27]``), the same in all three modes.

4. Release build and run
========================

Release 1.2 is the layout of commit af42834. A clean checkout of that commit
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``. It
took 48 min 0 s of wall time (166 min of CPU) and ended::

    SIGNOFF PASS monoceros_gc: 30 passed; not applicable: frozen, levels, faults, record

Every own check of that run passed: the placed-design checks in all three
modes, the floorplan and scan targets (utilization 45.77%), equivalence of
the placed netlist, the scan shift through all eight chains, the four-state
reset checks of RTL and netlist, the fetch latency, the clock crossing (3,200
accesses, 82,400 checks), the review runs, the induction proofs of two
mutants, clock skew at both corners, the hand-off SDC check of all three
modes at both corners, the worst-path report, the long run and the views
comparison with release 1.0. Its figures were committed to
``runs/signoff.csv`` at commit 442262c, and the release run,
``signoff run signoff/monoceros_gc.toml --release``, on the same build from
that commit ended::

    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults

in 29 min. ``runs/signoff/run7_release_excerpt.txt`` holds one line a check,
the main figures and the bytes and SHA-256 of the GDS (131,170,898 bytes,
``9291e543...``), the SPEF (99,036,717 bytes, ``71ab3985...``, one
extraction under both corner names), the netlists and the DEF, written by
``scripts/release_excerpt.py`` from the run's report. The release run used
the make-signoff run's output folder, so the report of that first run was
replaced; its verdict and check lines stay in its log and are quoted above.

The views in ``views/`` are those of this build: the release run's check
``rebuilt`` found all nine equal, the capture-mode Liberty of both corners
and the capture SDC among them. The routed picture and
``runs/signoff/worst_paths.txt`` were drawn and written from the build of
the same sources in the working checkout, whose routed DEF is byte-identical
to the release build's (SHA-256 ``748e5dd6...``).

5. Before and after
===================

Sign-off figures come from the two release runs, layout counts from the
area report (``make area-report`` with the release build) and the
netlists, and the tightest gcells from the route stage's own report.

========================================== ================== ==================
Figure                                     Release 1.1        Release 1.2
========================================== ================== ==================
timed modes                                func, shift        func, shift, capture
cells after synthesis (sign-off)           49,504             49,504
cells placed / routed (without fill)       57,767 / 61,431    57,475 / 61,691
placed standard-cell area                  1.0743 mm2         1.0769 mm2
cell area, sign-off                        1.1793 mm2         1.1848 mm2
utilization over the L                     45.72%             45.77%
power at the workload, typical             46.54 mW           46.35 mW
setup slack func slow / typ / fast         1.096 / 2.646 /    0.981 / 2.663 /
                                           3.365 ns           3.398 ns
setup slack shift slow / typ / fast        2.004 / 5.326 /    1.088 / 4.915 /
                                           6.995 ns           6.962 ns
setup slack capture slow / typ / fast      not timed          1.088 / 4.915 /
                                                              6.962 ns
hold slack func fast / typ / slow          0.096 / 0.190 /    0.070 / 0.178 /
                                           0.353 ns           0.273 ns
hold slack shift fast / typ / slow         0.097 / 0.190 /    0.070 / 0.178 /
                                           0.353 ns           0.274 ns
hold slack capture fast / typ / slow       not timed          0.070 / 0.178 /
                                                              0.273 ns
removal, shift and capture, fast / slow    not checked        0.124 / 0.325 ns
recovery, shift and capture, slow / fast   10 ns bound only   21.511 / 26.534 ns
bank_to_tap worst slack, slow (own)        5.733 ns           5.432 ns
clock skew, own check slow / fast          0.284 / 0.102 ns   0.281 / 0.115 ns
clock skew, sign-off                       0.237 ns           0.213 ns
port registers off the mean (sign-off)     0.126 ns           0.114 ns
static IR drop, worst rail                 0.24% (2.8 mV)     0.33% (3.9 mV)
global-route overflow, die / banks         0 / 0              0 / 0
tightest gcell, street                     17 of 17, Metal5   16 of 17, Metal5
tightest gcell, gap of the south row       5 of 17, Metal5    5 of 17, Metal5
tightest gcell, gap of the north row       7 of 15, Metal4    8 of 15, Metal4
repair / hold / tie cells                  8,593 / 1,251 /    7,288 / 1,274 /
                                           2,273              2,277
scan-enable tree / removal delay cells     none / none        1,451 / 7
clock-tree cells                           2,332              2,370
timed endpoints, excepted endpoints        46,706, 8,774      79,970, 44,664
longest line, sustained run                2,056              2,056
mutants all / control                      27 of 30, 20 of 20 27 of 30, 20 of 20
DRC (main rules), LVS, antennas            0, clean, 0        0, clean, 0
========================================== ================== ==================

The timed and excepted endpoints count every mode: capture adds its own, and
its ``scan_en`` bound across the clocks and the function mode's reset bounds
cover 44,664 endpoints between them. The repair cells fell by 1,305 because
the scan-enable tree replaced the slew repair's cells on that net; the
tree's own 1,451 buffers and the 8 that routing added to it are counted
apart. The worst setup path in function mode is the attitude filter's
product to its accumulator, as in 1.1; the worst hold path, a scan-chain link
in ``u_geometry``, is the same in all three modes.

6. Open
=======

- The kit's extra DRC rules were started on the release build after the
  release run (``signoff run signoff/monoceros_gc_full_drc.toml --only drc
  -j 4``), as for 1.1, where they took 273 min. No result is recorded here;
  until one is, the extra rules stand unchecked on the 1.2 layout.
- ``test_mode`` has no timing arc in the views: it is static in every mode.
- The SRAMs are not tested by scan or by any path in the block; their BIST
  ports are tied off (specification, section 10.5).
- Hold and removal in the test modes are met with 0.070 ns and 0.124 ns at
  the fast corner; the function mode's slow-corner setup fell by 0.115 ns.

7. Source of the documented clock skew
======================================

The own clock-skew figures in the 1.2 README (targets table, line 45) and in
the integration notes (section 5.1) were not measured on the release build.
They are 0.281 ns at slow and 0.115 ns at fast, with ``clk`` register
arrivals from 2.661 to 2.942 ns at slow. They come from ``make clock-skew``
in the working build folder of the release, on the layout of commit
7d98d36, before the scan-enable tree was held (section 3.1). The README's
368 compare points on random cycles (line 122) are older still. They are the
figure of release 1.1.

7.1 Evidence
------------

The skew run is logged in ``own_quick.log`` of the working build folder
(lines 34 and 43) and in its ``final/clock_skew_slow.log`` and
``final/clock_skew_fast.log`` (line 18 of each)::

    SKEW slow  clk      registers    9832    2.661    2.796    2.942    0.281    0.300
    SKEW fast  clk      registers    9832    1.162    1.222    1.277    0.115    0.300

The two skew logs carry the file times 22:39:54 and 22:39:55 (UTC). That is
after the views of commit 1916583 were committed (22:39:38) and before the
placement stage of the folder was rebuilt (``place/inputs.sha256`` at
22:40:42, routed and final databases at 22:42). The script reads the final
database, so it read the layout that stood there before that rebuild. The
stage inputs of that layout were overwritten, and its link to 7d98d36 rests
on these times and on the views of commit 1916583, which were made from it.
Their hand-off constraints give the same mean ``clk`` arrival at slow as the
skew log (``views/monoceros_gc.func.sdc``, line 54)::

    1916583   #   slow        2.796    2.796       0.04
    af42834   #   slow        2.876    2.876      -0.55

The rebuilt placement stage lists the SHA-256 of the two files that commit
b4f2d3a changed (``place/inputs.sha256``, lines 2 and 4). The following
table compares them with the files at each commit.

========================== ================== ================== ==================
File                       Working folder     7d98d36, 1916583   b4f2d3a to 2fba635
========================== ================== ================== ==================
flow/place.tcl             ``3449fe30...``    ``151db16a...``    ``3449fe30...``
flow/scan_enable_tree.tcl  ``fd7cb9d0...``    ``45fa8bbf...``    ``fd7cb9d0...``
========================== ================== ================== ==================

Every other source file in the stages' input lists (RTL, synthesis script,
constraints and flow scripts) has the same SHA-256 at 7d98d36 and at
2fba635 as in the folder. Every stage's ``inputs.sha256`` in the working
folder, databases included, equals the one in the release build folder, so
the layout now in the working folder is the release layout, but
``make clock-skew`` was not run again on it there. In the release build
folder the skew logs were written at 22:47, after its final database
(22:44).

The 368 entered the README in the release 1.1 commit (aabcd86, in place of
374) and was left unchanged for 1.2. It matches line 223 of the log of the
release 1.1 ``make signoff``::

    note: not a full proof: 368 of 31534 compare points rest on 20000 random cycles (... and 365 more)

No run on a 1.2 layout gave 368. The runs ``cap1`` to ``cap3`` left out the
equivalence checks (``not run: ... equiv, rtl, ...`` in each run's log), and
the release build gave 366 (line 313 of its ``make signoff`` log).

7.2 Release build figures
-------------------------

The following table sets the documented figures against those of the release
build, from its ``make signoff`` log (lines 190 to 203 and 313). The sign-off
means of ``clk``, 3.006 ns at slow and 1.312 ns at fast, come from the
release run's report.

========================================= ======================= =======================
Figure                                    README and integration  Release build (af42834)
========================================= ======================= =======================
clk registers min / mean / max, slow (ns) 2.661 / 2.796 / 2.942   2.751 / 2.876 / 2.962
clk skew, slow                            0.281 ns                0.211 ns
clk registers min / mean / max, fast (ns) 1.162 / 1.222 / 1.277   1.197 / 1.256 / 1.300
clk skew, fast                            0.115 ns                0.102 ns
reg_clk registers, slow (ns)              0.386 / 0.388 / 0.392   0.392 / 0.395 / 0.399
reg_clk registers, fast (ns)              0.166 / 0.167 / 0.167   0.169 / 0.169 / 0.170
reg_clk skew, slow / fast                 0.006 / 0.001 ns        0.007 / 0.001 ns
SRAM clock pins mean, slow / fast         2.470 / 1.068 ns        2.500 / 1.081 ns
sign-off less script mean, slow / fast    0.210 / 0.090 ns        0.130 / 0.056 ns
compare points on random cycles           368 of 31,534           366 of 31,534
========================================= ======================= =======================

The 1.2 README (lines 45 and 122) and the integration notes (section 5.1,
the register columns of the table and the SRAM and mean-difference figures
below it) therefore quoted the wrong build, as does the 1.2 entry of the row
``clock skew, own check`` in section 5 of this record. The sign-off figures
of the release (setup +0.98093 ns, hold +0.070108 ns, 46.346 mW, 49,504
cells) and the worst-path report are those of the release build and are not
affected.
