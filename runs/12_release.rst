.. ===========================================================================
.. 12_release.rst -- release 1.0 of the block
.. ===========================================================================

=====================
Runs 12: release 1.0
=====================

1. Build
========

Release 1.0 is the layout of commit cb40cb4. A clean checkout of that commit
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``,
which builds every stage to GDS and the hand-off views, runs the project's
own checks and then the whole sign-off. It took 41 min 45 s of wall time
(150 min of CPU) and ended ``SIGNOFF PASS monoceros_gc: 30 passed`` (Runs
11, section 4). Its figures were committed to ``runs/signoff.csv`` at commit
7c36948, which changes no source of the layout.

The own checks of that run all passed: the placed-design checks in both
modes, the floorplan and scan targets, equivalence of the placed netlist,
the scan shift through all eight chains, the four-state reset checks of RTL
and netlist, the fetch latency, clock skew at both corners, the hand-off SDC
check of both modes at both corners, the worst-path report and the long run
of 65,601 lines (846 s).

2. Release run
==============

The release run read the same build from a checkout of commit faaf0c7, which
adds the project's own open row of ``signoff/pending`` (the undecided mutant
proofs) and no source of the layout::

    signoff run signoff/monoceros_gc.toml -j 8 --release --out build/signoff/monoceros_gc.release2

It took 25 min and ended as below, as did a first release run from commit
7c36948 before that row was written (excerpt in
``runs/signoff/run4_release_excerpt.txt``)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults

The rebuilt check found the six views of ``views/`` equal to the build, and
the record check found the main figures within 2% of the committed record.
As at every release of over 10,000 cells, the kit's extra DRC rules were not
run, and density was not checked.

3. Figures
==========

The main figures of the release run are listed below.

=================================== =====================================
Figure                              Value
=================================== =====================================
Setup slack, slow corner            1.190 ns (func), 1.549 ns (shift)
Hold slack, fast corner             0.072 ns
Die area, goal                      8,065,600 um2, at most 8,065,600
Cells after synthesis, placed       53,275, 64,186
Power at the sustained workload     54.3 mW (typical)
Static IR drop                      0.27% (3.2 mV)
Longest output line                 2,056 cycles
Coverage, lines and branches        99.2%, 98.9%
Mutants, all and control            27 of 30, 18 of 20
=================================== =====================================

4. Views that stay in the build
===============================

The GDS, the netlists and the parasitics are not kept in the repository.
Their sizes and checksums in the release build are listed below. The slow
and fast parasitics are one extraction, since the kit's rules are nominal.

=========================== ============= ====================================================================
File (``build/final``)      Bytes         SHA-256
=========================== ============= ====================================================================
``monoceros_gc.gds``        133,156,028   9994bcb0a7a2fb644da6c9e0f14fd45a17ab36ba97a84f790cfdf43a92be67e6
``monoceros_gc.slow.spef``  102,531,656   818ffc818cb6fba0cf7157f7d7f3714590b9bba71d91d804d349ec776bb0a110
``monoceros_gc.fast.spef``  102,531,656   818ffc818cb6fba0cf7157f7d7f3714590b9bba71d91d804d349ec776bb0a110
``monoceros_gc.netlist.v``  9,185,958     623c35cf8f72448d4b2f6b7b03bef5e1ba12eaaaab2315fe24d434f9ec42bb86
``monoceros_gc.power.v``    11,111,934    96eeacc497490dd075c0db532bc80f7f7bfc03d606d27f035be7fe1b24a3b2fd
``monoceros_gc.def``        143,824,182   734fb74ab61c96da3b3501980d923788b485c5cfed46f95a315c5961fe6fb466
=========================== ============= ====================================================================

A rebuild from the same commit at the same thread count gave the same DEF
in an earlier pair of builds of one commit, so these checksums identify the
release layout.

5. Open
=======

The open items are those of the release notes: the cell count against the
planned 32,000, the extra DRC and density rules, two undecided mutant
proofs, two uncovered branches of review findings, the random part of the
RTL equivalence, and the SRAM figures that rest on the kit's models.
