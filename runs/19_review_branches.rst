.. ===========================================================================
.. 19_review_branches.rst -- runs for review findings S5 and S7
.. ===========================================================================

================================================
Runs 19: runs for review findings S5 and S7
================================================

1. Branches
===========

Two branches of the design review, section 4, had no covering run. The
``reset_reg`` run cuts a COMMIT with ``reg_rst_n`` but takes no snapshot
during its sweep, so a first copy applied before the repeat was never met
(S5). The ``tiles`` run loads its late tile before the next snapshot, so a
late tile still loading there was never met (S7). Two new cases cover them,
written by ``tests/review/gen_review_cases.py`` with the reference model,
and ``make review-runs`` plays both in Verilator.

``l_tile_loading`` plays on the testbench unchanged. A rate record tagged 10
releases the header of a tile for line 9 once its first payload word has
moved, which is only after the snapshot of line 9. The tile stops after 399
posts until the register master has seen line 9 at the output and read
SNAPSHOT_LINE (9), STATUS bits 3:0 (0xC) and WAIT_COUNT bits 15:0 (2). The
case expects the tile from line 10 and two counted waits, the first being
the wait for the first tile. The specification, section 7.2, keeps no count
for the late header itself, and the wait for its load counts as for any
tile still loading at the snapshot that activates it.

``k_commit_repeat`` cuts two COMMITs with ``reg_rst_n``. The snapshot of
each step's line waits for the last word of a rate record, which the step
releases, so the snapshot falls after the COMMIT has reached the core and
before the master reads STATUS and APPLIED_LINE. Both sets restart the
position and keep a velocity, and the generator checks that a second copy
applied one line later changes the words of that line. The steps are listed
below.

====== ============ ============ ================= ========================= =============
Step   COMMIT line  Applied at   ``reg_rst_n``     Snapshot                  Settle
====== ============ ============ ================= ========================= =============
0      5            line 5       4 ``reg_clk``     after the release         1,000 cycles
1      7 (passed)   line 9       150 ``reg_clk``   while ``reg_rst_n`` is    200 cycles
                                                   low
====== ============ ============ ================= ========================= =============

A separate simulation that printed the snapshots, the tile loader and the
register-file strobes inside the design confirmed the order once (seed 1).
It is not kept. Its times are listed below.

========================================= ===============================================
Event                                     Time
========================================= ===============================================
step 0, COMMIT written in the core        114,415 ns
step 0, ``reg_rst_n`` low                 114,486.078 ns to 114,566.094 ns
step 0, snapshot of line 5                115,515 ns
step 1, COMMIT written in the core        196,555 ns
step 1, ``reg_rst_n`` low                 196,622.502 ns to 199,623.102 ns
step 1, snapshot of line 9                197,575 ns
tiles, snapshot of line 9                 195,585 ns
tiles, header of the tile for line 9      195,625 ns
tiles, wait counted for line 10           216,125 ns
tiles, last post written                  223,225 ns
tiles, snapshot of line 10                223,235 ns
========================================= ===============================================

2. Bench for the COMMIT cuts
============================

The testbench cannot play S5 from a case folder. In a case program its
register master repeats a cut access as soon as ``reg_rst_n`` ends, without
reading STATUS and APPLIED_LINE. The repeat that reads them first belongs to
the ``reset_reg`` sweep alone, which runs before any source starts, so no
tile is loaded and no snapshot is possible. The testbench is held fixed, so
``tests/review/commit_cut_tb.sv`` holds it unchanged as ``bench`` and drives
the master's port and reset variables during each step, with every port
check of the testbench still active. Its errors count in the master's
total, and the run ends with the testbench verdict. The step file is
described in ``tests/review/README.rst``.

3. Results
==========

``make review-runs`` passed in 36 s, of which the two Verilator builds took
most. The runs took 0.34 s and 0.33 s::

    case l_tile_loading: 6144 output words in 1 of 1 segments, 68 register accesses, 33015 cycles
    BENCH PASS
    commit cut step 0: COMMIT 00000005 cut 10 clk cycles after reg_req by a reg_rst_n of 4 reg_clk
        cycles at 114486.078 ns, STATUS 00000034 and APPLIED_LINE 00000005 (before 00000000), applied
    commit cut step 1: COMMIT 00000007 cut 10 clk cycles after reg_req by a reg_rst_n of 150 reg_clk
        cycles at 196622.502 ns, STATUS 00000034 and APPLIED_LINE 00000009 (before 00000005), applied
    commit cuts: 2 steps, 2 applied before the repeat, 0 found pending, 0 repeated
    case k_commit_repeat: 6144 output words in 1 of 1 segments, 100 register accesses, 32733 cycles
    BENCH PASS
    REVIEW RUNS PASS

Both runs also passed with ``+seed=2`` to ``+seed=12``, which move the phase
of ``reg_clk``, and in the four-state simulator with ``+seed=5``. Each
compares all 6,144 output words and the final registers with the model.

4. Design errors
================

Each patch below breaks the handling of one branch. ``make review-runs
REVIEW_MUTANT=tests/mutants/NAME.patch`` failed on every one, with make exit
status 2 and ``REVIEW RUNS FAIL``. The table gives the failing run and
whether a run of the sign-off bench also catches the patch.

=================================== ================= =============================================== =====================
Patch                               Run               First messages                                  Sign-off bench runs
=================================== ================= =============================================== =====================
dem_store_late_tile_exact           l_tile_loading,   SNAPSHOT_LINE read 0x000A (expected 9),         all 12 pass
                                    65 errors         WAIT_COUNT 0x0001 (2), words of line 10 differ
                                                      from word 0
geometry_tile_wait_inactive         l_tile_loading,   WAIT_COUNT 0x0001 during the load and at the    tiles fails
                                    2 errors          end (2)
reg_port_replay_port_reset          k_commit_repeat,  ``reg_ack`` rose without a request, STATUS      reset_reg fails,
                                    65 errors         0x36 after step 0 (``write_dropped``), step 1   registers and
                                                      found pending, words of line 10 differ          workload pass
reg_file_applied_line_exact         k_commit_repeat,  step 1 read APPLIED_LINE 5, so the master       registers fails,
                                    65 errors         repeated the COMMIT, which applied again at     reset_reg and
                                                      line 10 and changed its words                   workload pass
=================================== ================= =============================================== =====================

The last two show the S5 outcome at the ports: a second copy applied one
snapshot late moves the position by one step, and line 10 differs from its
first word. The first patch is caught by no run of the sign-off bench.

The checks of the cut bench were also seen to fail on a changed step file,
played from a copy of the case. A cut 40 cycles after ``reg_req`` came
after the acknowledge (``the COMMIT was acknowledged before reg_rst_n
fell``, BENCH FAIL). A settle time of 0 read STATUS before the snapshot and
found the COMMIT pending (BENCH FAIL). A missing step file gave ``cannot be
read`` and a time-out. A cut only 2 cycles after ``reg_req`` still found the
COMMIT executed and applied, and passed.

5. Sign-off bench
=================

The sign-off bench was run on a copy of the repository with
``"+test=l_tile_loading"`` as a thirteenth entry of ``bench.plusargs``::

    PASS  bench        17 of 17 items passed, 17 s
    SIGNOFF PARTIAL monoceros_gc (not signed off): 1 passed

The design check of the same copy fails, because a bench may have twelve
runs at most::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

With ``design.json`` unchanged and the two runs given as two extra benches
of the sign-off configuration (top ``commit_cut_tb`` with
``+test=k_commit_repeat``, and ``monoceros_gc_tb`` with
``+test=l_tile_loading``), design, bench and coverage passed, and both runs
ended with ``BENCH PASS`` in the coverage check. The bench check does not
play extra benches, and their coverage does not count at a release.

6. Not covered
==============

Only the applied branch of S5 is driven with a snapshot. A COMMIT found
pending, or one not executed and then repeated, is met only in the
``reset_reg`` sweep, without a snapshot. The cuts fall 10 cycles after
``reg_req``, one offset, and the master reads no earlier than 200 cycles
after the release. Neither case is part of the sign-off bench, and the mutant
check was not run with them. ``make signoff`` calls ``make review-runs``
among the project's own checks.

Both runs passed from a start state of zeros only. With Verilator's random
start (``+verilator+rand+reset+2``), ``k_commit_repeat`` differed from line
0 with Verilator seeds 1, 2 and 5 and stopped on an RTL assertion at 5 ns
with seed 3. The existing ``tiles`` run failed in the same way: it timed out
with no output word at seed 1, stopped on the fetch-latency assertion at
5 ns at seed 3 and differed from line 0 at seed 6. ``reset_both``, which
starts with its reset sweep, passed at seeds 1, 5 and 6 and stopped on the
same assertion at seed 3. The cause was not examined.
