.. ===========================================================================
.. 17_release_1_1.rst -- release 1.1 of the block
.. ===========================================================================

=====================
Runs 17: release 1.1
=====================

1. Build
========

Release 1.1 is the layout of commit 5df8be8, whose sources of the layout
equal those of 47d637f (later commits change records and views alone). A
clean checkout of 5df8be8 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. It took 45 min 18 s of wall time (161 min of CPU)
and ended::

    SIGNOFF PASS monoceros_gc: 30 passed; not applicable: frozen, levels, faults, record

Every own check of that run passed: the placed-design checks in both modes,
the floorplan and scan targets, equivalence of the placed netlist, the scan
shift through all eight chains, the four-state reset checks of RTL and
netlist, the fetch latency, clock skew at both corners, the hand-off SDC
check, the worst-path report, the long run of 65,601 lines (longest line
2,054 cycles) and the views comparison with release 1.0. Its figures were
committed to ``runs/signoff.csv`` at commit 31f6663. The routed DEF of that
build is byte-identical to the one of the sign-off run on 47d637f, and the
two GDS files differ only in the date fields of their library and structure
records (1,476 bytes, all in BGNLIB and BGNSTR records).

2. Before and after
===================

The table compares release 1.0 (layout of commit cb40cb4) with release 1.1.
Sign-off figures come from the two release builds, layout counts from their
netlists, and the tightest gcells from the route stage's own report.

========================================== ================== ==================
Figure                                     Release 1.0        Release 1.1
========================================== ================== ==================
cells after synthesis (sign-off)           53,275             49,504
cells placed / routed (without fill)       61,801 / 64,186    57,767 / 61,431
cells by unit, build by unit (Runs 16)     54,665             50,274
flops, of them behind clock gates          9,916, 6,056       9,916, 8,334
clock gates                                155                227
load-enabled flops with a multiplexer      3,306              1,028
enable multiplexer cells (by unit)         5,686              1,800
placed standard-cell area                  1.1009 mm2         1.0743 mm2
utilization over the L                     46.18%             45.72%
power at the workload, typical             54.32 mW           46.54 mW
of it registers                            21.44 mW           14.69 mW
of it clock tree                           12.21 mW           10.79 mW
of it clock gates                          0.28 mW            0.47 mW
of it combinational logic                  5.71 mW            5.78 mW
of it layout buffers                       1.85 mW            1.98 mW
of it SRAMs                                12.84 mW           12.83 mW
setup slack func slow / typ / fast         1.190 / 2.895 /    1.096 / 2.646 /
                                           3.523 ns           3.365 ns
setup slack shift slow / typ / fast        1.549 / 5.109 /    2.004 / 5.326 /
                                           7.036 ns           6.995 ns
hold slack func fast / typ / slow          0.072 / 0.146 /    0.096 / 0.190 /
                                           0.270 ns           0.353 ns
hold slack shift fast / typ / slow         0.072 / 0.146 /    0.097 / 0.190 /
                                           0.270 ns           0.353 ns
bank_to_tap worst slack, slow              5.752 ns           5.733 ns
clock skew, own check slow / fast          0.280 / 0.106 ns   0.284 / 0.102 ns
clock skew, sign-off                       0.260 ns           0.237 ns
port registers off the mean (sign-off)     0.126 ns           0.126 ns
static IR drop                             0.27% (3.2 mV)     0.24% (2.8 mV)
global-route overflow, die / banks         0 / 0              0 / 0
tightest gcell, street                     18 of 18, Metal5   17 of 17, Metal5
tightest gcell, gap of the south row       8 of 15, Metal2    5 of 17, Metal5
tightest gcell, gap of the north row       9 of 15, Metal4    7 of 15, Metal4
repair / hold and delay / tie cells        8,990 / 536 /      8,593 / 1,251 /
                                           2,272              2,273
clock-tree cells                           2,122              2,332
timed endpoints, excepted endpoints        46,562, 8,688      46,706, 8,774
longest line, sustained run / long run     2,056 / 2,054      2,056 / 2,054
mutants all / control                      27 of 30, 18 of 20 27 of 30, 20 of 20
DRC (main rules), LVS, antennas            0, clean, 0        0, clean, 0
========================================== ================== ==================

The cells by unit and class are in Runs 13 (1.0) and Runs 16 (1.1), and the
exceptions with their endpoints in Runs 14. The hold and delay cells rose
from 536 to 1,251 with the gated branches, although the stitch by gated
group (Runs 16, section 3) had brought them down from 1,551. The power of
the registers fell by a third, since 2,278 more flops see no clock edge
while their group holds.

3. Release run
==============

The release run read the build of section 1 from a checkout of commit
31f6663::

    signoff run signoff/monoceros_gc.toml -j 8 --release --out build/signoff/monoceros_gc.release

It ended as below, with every check passing (excerpt in
``runs/signoff/run5_release_excerpt.txt``)::

    PASS  rebuilt      6 of 6 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults

The rebuilt check found the six views of ``views/`` equal to the build, and
the record check found the figures within their bounds of the committed
record. ``signoff lock`` passed at this commit.

4. The kit's extra DRC rules
============================

``signoff/monoceros_gc_full_drc.toml`` runs the DRC check with the kit's
extra rules, which a release of over 10,000 cells leaves out::

    signoff run signoff/monoceros_gc_full_drc.toml --only drc -j 4 --out DIR

On the release 1.0 layout it passed at ``-j 2``: 862 KLayout rules, 0
markers, in 24,817 s (413 min, nearly all of it the extra rules in one
process). On the release 1.1 layout it passed as well, on the release build
itself (GDS SHA-256 ``9ee88b42...``, as in the release record)::

    PASS  drc          3 of 3 items passed, 16386 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

It ran 862 KLayout rules with 0 markers, so no marker needed a fix or a
listing. At ``-j 4`` the sign-off command split the extra rules into six
parts of one core each, and the run took 273 min. The latch-up rules LU.c
and LU.c1 alone took 16,030 s in their part. The times of all parts are in
``runs/signoff/run6_extra_drc_excerpt.txt``. An earlier start of the same
run on the build of 47d637f, whose GDS has the same geometry, was stopped
before it finished and gave no result. Density was not
checked, since it belongs to the chip's fill.

5. Views that stay in the build
===============================

The GDS, the netlists and the parasitics are not kept in the repository.
Their sizes and checksums in the release build are listed in
``runs/signoff/run5_release_excerpt.txt`` beside the verdict.
