.. ===========================================================================
.. 23_release_1_4.rst -- spare cells, revision field and release 1.4
.. ===========================================================================

================================================
Runs 23: spare cells and release 1.4
================================================

Release 1.4 prepares the layout for changes of the metal layers alone: 143
groups of spare cells over the standard-cell area, and ID[7:0] as a metal
revision field of its own tie cells. The function at the ports is that of
release 1.3. This record covers the spare plan's runs and the two faults
that they showed, the power budget that decided the number of spare flops,
the own checks of the new layout, the hand-off models with corner-scaled
parasitics, the release built from commit 622978c and the run of the kit's
extra DRC rules on its GDS. The working build below is the build folder of
the working checkout; its GDS and routed DEF are byte-identical to the
release build's (section 6).

1. Spare groups and the revision field
======================================

``flow/spare_cells.tcl`` runs inside the placement, after the first global
placement and ahead of the scan stitch (floorplan description, section 9).
It fixes the 16 revision cells beside the read multiplexer, then creates one
group at each grid point of 200 um pitch and beside four control units and
among the ``reg_clk`` flops, each at the nearest free place outside the
keep-outs. The flow takes about 3 minutes from synthesis to GDS on 8
threads, so each change below was judged on a routed layout.

1.1 Keep-outs and search distance (working build, runs 31 and 32)
-----------------------------------------------------------------------

The first layout kept the groups out of the port strips and moved a grid
point at most 120 um. A distance script over the routed DEF (group centres,
then the spare check on each cell) found two kinds of miss:

- Cells at the south edge's output buffers, in the port strips, lay up to
  269 um from a group, since every group stood at least 150 um from the
  edge.
- Cells in front of the pin edges of line bank 1 and DEM bank 1 lay up to
  168 um and 154 um from a group. The bank channels have no rows but are no
  blockage, so two grid points moved into the mouth of the gap between line
  banks 0 and 1, and the grid point inside DEM bank 1 was more than 120 um
  from a free place and got no group.

The next layout let groups stand inside the port strips, 100 um from the
edge and behind the port registers, kept the channels and their mouths 80 um
into the street free, set the pin-edge keep-out to the capture rows and
collar strip (80 um), built a group as three rows 28.3 um wide, and moved a
grid point up to 170 um. Every functional cell then had a spare of each kind
within 147 um, in 143 groups, 9 grid points having no free place within
170 um. Runs 31 and 32 in the table of runs give the flow's final timing of
these layouts, from the layout tool's own extraction for run 31, not
sign-off figures.

1.2 Net names of the ties (working build)
-----------------------------------------

The first sign-off run of that layout stopped in every check that reads the
routed netlist::

    ERROR crossings    0 of 1 items passed, 30 s
            error run: yosys exited with 1: .../final.v:226300: ERROR: Cannot add cell `\spare_g000_tie_0'
            because a signal with the same name was already created

Each tie drove a net named like itself. The nets are now ``spare_gNNN_low_K``
and the netlist readers pass.

2. Spare flops and the power budget (runs 32 and 33)
====================================================

With two flops in every group, 286 in all, sign-off power at the workload
read 48.873 mW against 46.356 mW for release 1.3, 2.52 mW more where the
release allows 1 mW. The sign-off power report, summed by cell class against
release 1.3's, shows where it went:

====================== ============ ============= ============= ==========
Class                  Release 1.3  Two a group   Checkerboard  Change
====================== ============ ============= ============= ==========
spare flops            0            1.241 mW      0.341 mW      +0.341 mW
clock buffers          10.310 mW    11.687 mW     10.835 mW     +0.525 mW
flops                  14.707 mW    14.672 mW     14.679 mW     -0.028 mW
other cells            8.499 mW     8.439 mW      8.451 mW      -0.048 mW
SRAMs                  12.839 mW    12.834 mW     12.835 mW     -0.004 mW
total                  46.356 mW    48.873 mW     47.141 mW     +0.786 mW
====================== ============ ============= ============= ==========

A spare flop with its D tied low draws 4.3 uW in its own clock pin and
about 4.8 uW more in the tree that reaches it, about 9 uW in all, three
times the estimate of finding E4 of the design review. Spare gates draw
only leakage, since their inputs are tied. The grid groups therefore carry one flop in a
checkerboard, and the five groups beside the control units and on
``reg_clk`` carry two, 78 flops in all. The rise is 0.79 mW, of which about
0.87 mW are the spare flops with their share of the tree; the other cells
moved by -0.08 mW with the new placement. A point of the L is at most
200 um from a checkerboard point, and the flops have a radius of 240 um,
against 223 um measured.

3. Checks of the working build
==============================

The working build of commit c3345ab (layout identical to 622978c) passed
every own check that ``make signoff`` runs and the sign-off run but for
``rebuilt`` (the committed views were 1.3's) and ``record`` (cell area and
excepted endpoints against 1.3's figures). The spare check of the routed
layout::

    PASS  inventory   143 groups (g000 to g142), 2652 cells, 27785.7 um2
    PASS  distance    every functional cell has a spare of each kind within 150 um (edge band 150 um, flops 240 um)
    PASS  outputs     gate outputs and diodes open, inputs tied within their group, flop outputs on the chains only
    PASS  chains      8 chains of 1455 1456 1456 1455 1456 1456 1456 86 flops (...); 78 of 78 spare flops in them
    PASS  clock       clk: 76 spare flops at 18 to 22 buffer levels (ungated functional flops 18 to 22); reg_clk: 2 spare flops at 3 to 3 buffer levels (...)
    PASS  reset       clk from cell _040950_ inverted (3191 of 3193 functional flops with a reset); reg_clk from cell _053402_ (41 of 43 ...)
    PASS  scan enable SCE of 78 spare flops from the scan_en port
    PASS  held        2652 spare cells against build/place/monoceros_gc.def; routed status 2652 FIXED
    PASS  revision    ID[7:0] = 0x01: 8 bits each from its own tie cell on its own net, opposite cells unconnected; 16 cells within (768.5, 648.3) to (781.9, 652.0)
    SPARES PASS

``make spare-check-fails`` builds two bad copies of the layout, and the check
fails on each for its reason::

    FAIL  distance    946 of 58377 functional cells lack a spare of some kind within their radius   (group 048 removed)
    FAIL  revision    bit 2: u_reg_port.u_reg_file.u_revision.u_drive_2 reaches no functional logic on net ...   (bit 2's loads on bit 1's tie)

Three more faults were shown by hand on mutated routed copies while the
check was written: a spare NAND2 output on a functional net, a spare flop's
clock on a clock gate, and a spare flop's reset on ``reg_clk``'s reset. The
check reads only the DEF files and takes 7 s at placement and 9 to 11 s
routed, so ``make spare-check-place`` joined ``make test``.

The flow is deterministic at its fixed thread count: a second run from
synthesis of the same sources, with the extra DRC rules running beside it,
wrote a GDS and a DEF with the same SHA-256 as the first. The GDS now carries
fixed dates in place of its write time (``flow/gds.py``), so a rebuild of
one commit gives one checksum.

4. Function and testbench
=========================

The testbench is held to the locked copy of commit b7e487c and passed
unchanged: the 12 runs read ID as 0x4D47_4301 from the revision cells, in
the registers and reset_reg runs. The specification now states where the
test's accesses fall: with the first cycle of the low ready outputs numbered
1, the first access is in cycle 5 and the last in cycle 22,532. The fault
bench checks both at every macro with the access count; a copy with one more
lead cycle and one fewer drain cycle (``tests/mbist/lead_cycle.patch``)
fails all 14 cases::

    ERROR: macro 0: first BIST access in cycle 6 (write at address 0: 1), expected the write in cycle 5

A mutant draw with ``--seed 2`` on the 1.4 RTL left three survivors:

- 7, in ``mbist_ctrl``: bit 1 of the cleared fail bits inverted, seen only
  in the cycle after an accepted start. ``make mbist-status-induction``
  proves it equivalent at the ports of the register port and the sequencer
  by k-induction over both clocks (SymbiYosys, smtbmc z3, depth 14) for
  resets of their minimum lengths, in function and test mode, in 198 s. A
  ``reg_rst_n`` of one edge in test mode shows it (``reg_rdata``
  0x0000_0001 against 0x0000_0201), which the run also checks, and each
  dropped invariant fails the induction (mutant proofs record, section 8).
- 10, in ``reg_file``: ``commit_pending`` stuck at 0 in the write enable of
  shadow register 10 (ALTITUDE), so a write while a commit is pending lands.
  ``make dropped-writes`` plays a new case, ``m_dropped_writes``, in which
  every shadow register is written while a commit is pending and read back,
  and four lines are compared with the model; it passes on the RTL and
  fails on the mutant's patch (``read 1a gave 0026f200, expected
  00271000``).
- 98, in ``geometry``: the match of ``matrix_done`` inverted for
  ``iteration`` alone. ``iteration`` is 0 whenever the sequencer leaves the
  ray phase, so the register never differs; this rests on reasoning and a
  simulation assertion, not on a proof, and the mutant stays a survivor of
  that draw.

5. Hand-off models and parasitics
=================================

Up to release 1.3 the slow and fast timing models were written from one
extraction under two names, while sign-off scales wire capacitance by 1.12
at the slow corner and 0.88 at the fast one. ``flow/parasitics.tcl`` now
extracts the final DEF once a corner, each in a session of its own, scales
ground and coupling capacitance as sign-off does and keeps the resistance;
the corner SPEF files, the final timing and the models read them. The
layout tool has no command to scale extracted values, so OpenROAD extracts
(tools/README.rst). On the 1.3 layout the unscaled file equalled sign-off's
typical SPEF line for line, the scaled files matched sign-off's corner
files net by net, and the final slack met sign-off's (func slow setup
1.101 ns against 1.102 ns).

``make compare-timing-models`` writes the models of the 1.4 layout again
from the unscaled extraction and compares them arc by arc with the views of
the build, at 0.1 ns transition and 10 fF load. The working build's layout
is the release build's (section 6). The change from nominal to scaled
parasitics, in ps, median and largest over each model's arcs:

============================ ============== ============== ================== ==================
Model                        Setup          Hold           Clock to output,   Clock to output,
                                                           late               early
============================ ============== ============== ================== ==================
function, slow               +15.5 / +127.3 +18.6 / -105.7 +160.9 / +299.9    +80.9 / +204.3
function, fast               -2.8 / -50.3   -12.1 / +41.2  -67.0 / -120.7     -37.1 / -89.6
capture, slow                +16.2 / +307.9 +18.3 / -132.3 +160.9 / +299.8    +80.9 / +204.3
capture, fast                -3.3 / -122.9  -11.8 / +71.6  -67.0 / -120.7     -37.1 / -89.6
============================ ============== ============== ================== ==================

The largest changes fall on the long port wires: ``pix_out_data[43]``
(clock to output), ``scan_in[5]`` (function setup and hold), and ``rst_n``
and ``scan_en`` against the test clocks. A chip team that read the 1.3 slow
model saw the outputs up to 0.3 ns early and the inputs' setup up to
0.13 ns loose, against the block that sign-off timed.

6. Release build and run
========================

Release 1.4 is the layout of commit 622978c. A clean clone of that commit
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``. It
took 75 min 21 s of wall time (242 min of CPU) and ended::

    SIGNOFF PASS monoceros_gc: 30 passed; not applicable: frozen, levels, faults, record

Every own check of the run passed: the placed-design checks in all three
modes, the floorplan and scan targets (utilization 46.63%), equivalence of
the placed netlist, the scan shift through all eight chains (2,976 cycles),
the four-state reset checks of RTL and netlist, the fetch latency, the
clock crossing, the fault bench (14 cases, first access in cycle 5), the
fault-free test with the kit's model, the SRAM pin check, the spare check
and its two bad copies, the self-test power, the review runs, the
dropped-writes case, the induction proofs of three mutants, clock skew at
both corners, the hand-off SDC check of all three modes at both corners,
the worst-path report, the long run (65,601 lines in 134,752,560 cycles,
longest line 2,054 cycles) and the views comparison with release 1.0. The
views in ``views/`` had been committed from an earlier build of the same
layout (commit db7a0b9), and ``rebuilt`` found all nine equal to this
build's. A first ``make signoff`` of commit c65fa20, whose layout is the
same, was stopped early in its sign-off run, whose ``rebuilt`` check had
failed on the views of 1.3 that were still committed.

The run's figures were committed to ``runs/signoff.csv`` at commit b621436.
The release run, ``signoff run signoff/monoceros_gc.toml --release -j 8``,
on the same build from that commit, with the locked limits in place, ended::

    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults

in 32 min 48 s. ``runs/signoff/run9_release_excerpt.txt`` holds one line a
check, the main figures and the bytes and SHA-256 of the GDS
(133,106,786 bytes, ``764794e7...``), the slow SPEF (89,401,898 bytes,
``38070620...``), the fast SPEF (89,442,436 bytes, ``2b9c7370...``), the netlists and the DEF, written by
``scripts/release_excerpt.py``. The slow and fast SPEF now differ, since
each carries its corner's scaling.

The GDS carries fixed dates. Its SHA-256 was the same in the working build,
in the stopped build of c65fa20 and in the release build of 622978c, so the
release checksum is reproduced by a rebuild from a clean checkout. The
routed, placed, congestion and spare pictures were drawn from the working
build, whose routed DEF is byte-identical to the release build's (SHA-256
``206a3ee5...``), and ``runs/signoff/worst_paths.txt`` is the release
build's own report.

7. Extra DRC rules
==================

``signoff run signoff/monoceros_gc_full_drc.toml --only drc -j 4`` ran from
12:15 on a copy of the working build's GDS, DEF and synthesized netlist. That
GDS has the SHA-256 of the release build's (``764794e7...``), so the run
checked the release layout. It ended::

    PASS  drc          3 of 3 items passed, 20173 s

in 5 h 36 min of wall time. The deck ran in parts, each on one core, and the
latch-up rules LU.c and LU.c1 took the longest part.
``runs/signoff/run10_extra_drc_excerpt.txt`` holds the check's lines, the
input checksums and the time of each part. The SRAMs were black boxes, and
density was not checked.

8. Before and after
===================

Sign-off figures come from the two release runs, layout counts from the
area report (``make area-report`` with the release build) and the DEF, and
the tightest gcells from the route stage's own report.

========================================== ================== ==================
Figure                                     Release 1.3        Release 1.4
========================================== ================== ==================
spare groups / cells / flops               none               143 / 2,652 / 78
spare cell area                            none               0.0278 mm2
largest distance to a spare gate / flop    none               147 / 223 um
metal revision field                       synthesized        8 tie cells and 8
                                           constant           opposite cells
cells after synthesis (sign-off)           49,886             50,186
flip-flops (functional)                    10,198             10,198
cells placed / routed (without fill)       57,975 / 61,351    60,867 / 64,790
cell area, sign-off                        1.2043 mm2         1.2379 mm2
utilization over the L                     46.16%             46.63%
power at the workload, typical             46.36 mW           47.14 mW
spare flops and their clock at the         none               0.341 + about
workload                                                      0.525 mW
power of a self-test, typical (analysis)   84.7 mW            85.5 mW
setup slack func slow / typ / fast         1.102 / 2.647 /    1.188 / 2.789 /
                                           3.355 ns           3.468 ns
setup slack shift and capture, slow        1.220 ns           2.025 ns
hold slack, fast, every mode               0.103 ns           0.090 ns
removal, shift and capture, fast           0.263 ns           0.245 ns
recovery, shift and capture, slow          21.687 ns          19.937 ns
bank_to_tap worst slack, slow (own)        5.554 ns           5.173 ns
BIST pins, setup slow / hold fast (own)    5.886 / 0.132 ns   5.515 / 0.145 ns
clock insertion delay, mean, slow / fast   2.281 / 0.999 ns   2.693 / 1.171 ns
clock skew, own check slow / fast          0.255 / 0.105 ns   0.242 / 0.129 ns
clock skew, sign-off                       0.250 ns           0.243 ns
port registers off the mean (sign-off)     0.147 ns           0.134 ns
static IR drop, worst rail                 0.23% (2.8 mV)     0.23% (2.8 mV)
global-route overflow, die / banks         0 / 0              0 / 0
tightest gcell, street                     17 of 17, Metal5   18 of 18, Metal5
tightest gcell, gap of the south row       6 of 15, Metal4    7 of 17, Metal5
tightest gcell, gap of the north row       8 of 15, Metal4    8 of 15, Metal4
repair / hold / tie cells                  7,728 / 730 /      8,214 / 823 /
                                           1,596              1,629
scan-enable tree / removal delay cells     1,492 / 4          1,504 / 4
clock-tree cells                           2,427              2,457
timed endpoints, excepted endpoints        83,472, 45,826     84,018, 46,138
longest line, sustained run                2,056              2,056
coverage, lines / branches                 99.3% / 99.1%      99.3% / 99.1%
mutants all / control                      27 of 30, 19 of 20 27 of 30, 20 of 20
DRC (main rules), LVS, antennas            0, clean, 0        0, clean, 0
DRC, extra rules (862)                     no result          0
GDS, bytes                                 132,751,544        133,106,786
========================================== ================== ==================

The setup slack of shift and capture rose on the same path as in 1.3, the
register port's held address to its read-hold register, with the new
placement. The worst hold path in every mode runs from a spare flop's
output to the scan input of the next flop of its chain (0.090 ns at the fast
corner), and the worst recovery path in shift and capture ends at a spare
flop's reset pin in a far group (19.937 ns of the 40 ns period). The clock
insertion delay grew by 0.41 ns at the slow corner: the spare flops at the
empty east end of the street made the southeast tap the latest, and the
route stage's balancing delayed the other taps in two rounds to meet it.
The own skew stays within its bound of 0.30 ns, and every port register
within its limit. The synthesized netlist has 300 more cells. Synthesized
unit by unit (``make area-report``), the register file gains 20 cells, 16 of
them the revision ties, and the whole block has 111 fewer than in 1.3, so
the rest is the flat synthesis's own variation.
The mutant control bar rose to 20 of 20 because the draw changed with the
edited register file.

9. Open
=======

- The kit's extra DRC rules have no result on the 1.2 and 1.3 layouts, whose
  runs were stopped before they finished.
- No metal-only change has been made on the 1.4 base, so the procedure of
  the integration notes (section 10) is untried.
- The spare flops stand in half the grid groups, and their radius (240 um)
  is larger than the gates' (150 um).
- The self-test power of ``make test-power`` reads the slow corner's
  parasitics at the typical corner, now that the slow file is scaled by
  1.12, so its figure is on the high side.
- ``flow/eco.tcl`` still writes its SPEF from the layout tool's own
  extraction; it is not part of the release.
- The seed-2 mutant 98 in ``geometry`` is not proved (section 4). It was
  proved after this release by k-induction (mutant proofs record, section
  9; run record 24).
