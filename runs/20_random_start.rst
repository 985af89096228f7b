.. ===========================================================================
.. 20_random_start.rst -- testbench runs from a random start state
.. ===========================================================================

==============================================
Runs 20: testbench runs from a random start
==============================================

1. Runs
=======

The testbench was built in Verilator as ``make line-end`` builds it, with
``--x-assign unique --x-initial unique``, and played with
``+verilator+rand+reset+2 +verilator+seed+N``, which gives every variable
without an initial value, the SRAM arrays included, a random start value.
The COMMIT cut bench of ``k_commit_repeat`` was built the same way around
the testbench. The build and one run were::

    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique -j 4 --Mdir OBJ --top-module monoceros_gc_tb -o bench \
        -Irtl SRAM_MODELS RTL_FILES tb/clock_gate_cell.sv TB_FILES
    OBJ/bench +test=tiles +seed=5 +period_ns=10 +verilator+rand+reset+2 +verilator+seed+1

Every run of the sign-off bench list and the two review runs were played at
Verilator seeds 1 to 20, with ``+seed=5`` for the sign-off runs and
``+seed=1`` for ``j_line_end``, ``l_tile_loading`` and ``k_commit_repeat``,
as make plays them. A run passes only with exit status 0, no ``BENCH FAIL``
or ``%Error`` line and ``BENCH PASS`` as its last line. The verdict script
was seen to fail on a run started outside the checkout, which cannot read
its case.

2. Failures
===========

Of the 280 runs, 117 failed. The table gives the failures by kind.

====== ===== ===========================================================
Kind   Runs  First line, for example
====== ===== ===========================================================
A      17    ``[5000] %Error: tap_network.sv:112: Assertion failed in
             monoceros_gc_tb.dut.u_tap_network.a_fetch_latency``
             (``reset_both``, seed 3)
T      39    ``ERROR: cycle limit of 200000 reached: ... pixel words left
             4096, ... output words 0`` (``tiles``, seed 1)
M      47    ``MISMATCH: segment 0 word 0 (line 0 word 0): expected sol 1
             block 1 data 09b700000034006c, got sol 1 block 1 data
             f9def378f54df806`` (``tiles``, seed 6)
R      9     ``ERROR: reg_ops record 24: read 32 gave cacf0000, expected
             00000000`` (``registers``, seed 1)
C      5     ``ERROR: commit cut: read of 37 cut by reg_rst_n, at 40.214
             ns`` (``k_commit_repeat``, seed 2)
====== ===== ===========================================================

Seeds 4, 10 and 17 passed every run. The three reset runs failed only at
seed 3, because their sweeps assert the core reset again before the case.
``k_commit_repeat`` failed at 14 seeds, since its bench has other start
values. In the four-state simulator ``tiles`` passed.

3. Cause
========

3.1 Power-on reset without a falling edge
-----------------------------------------

The testbench drives ``rst_n`` and ``reg_rst_n`` to 0 at time zero
(``tb_control``, its first statements). In a four-state simulator the step
from X to 0 is a falling edge. From a random two-state start the value may
already be 0, so no edge occurs. Behind the port, ``reset_sync``
(``rtl/reset_sync.sv``, lines 14 to 20) may start with ``stages`` at 00, and
then ``core_rst_n`` is 0 from time zero and never falls. A flop with an
asynchronous reset is then cleared only at a rising edge of its own clock
during the reset. Flops behind a clock gate whose enable is low during the
reset keep their random value. Where ``stages`` starts at 10, ``core_rst_n``
is 1 until the first ``clk`` edge at 5 ns, and the assertions see one cycle
of random state.

Single start values were left random with all others at zero, so that no
reset edge occurs. Each register below fails every seed of 1 to 12 of
``tiles`` and ``registers`` by itself (``fifo_read`` 8 of 12).

============================= ======= ==========================================
Register                      Lines   Effect seen
============================= ======= ==========================================
``line_store.write_line``     147-153 LINE_COUNT bits 31:16 read 0xCACF, input
                                      stops after 8 lines (41.07 us), no line
                                      starts
``line_store.write_word``     130-138 words written at wrong addresses, M
``line_store.fifo_read``      130-138 words taken from the wrong FIFO entry, M
``pix_out.word_index``        66-72   first word with sol 0 and block 0, M
============================= ======= ==========================================

At seed 1 the trace shows ``rst_n`` 0, ``stages`` 00 and ``write_line``
0xCACF at time zero, and ``write_line`` is not cleared by the reset. At seeds
2, 5 and 7 the four registers and ``stages`` read their reset values at time
zero, and at seed 4 from the first clock edge, and those seeds pass. At seed 3 ``stages`` starts
at 10 with ``tap_valid`` 1 and ``tap_latency`` 6, and ``a_fetch_latency``
fails at 5 ns.

Every one of these registers has its asynchronous reset, as the
specification, section 10.3, requires. Silicon clears them by the level of
the reset, so the failures are an artefact of the two-state random start
and are no design error. The simulator's own two-state trial with a random
start of the block shows the same failures (``a_single_read`` at 5 ns at random
starts 1 and 3, and a mismatch from word 0 of line 0 at 1, while 6 passed). The four-state check of outputs
after reset cannot show it. Its reset falls from 1 at 1 ns, and X to 0 is a
falling edge, so every asynchronous reset acts. It also judges only unknown
control outputs at idle ports, and these faults are known values in data,
marks and a register. The check passed, also in the two-state trial at
random starts 1 to 3.

3.2 Wait on ``go`` at time zero
-------------------------------

The COMMIT cut bench waits for ``bench.go`` at time zero
(``tests/review/commit_cut_tb.sv``, before the change of section 5), where ``go`` is the AND of
``powered`` and ``prologue_done``. Both have no initial value, and their
own initial blocks clear them in the same time step. Where both start at 1
the cut program starts at once, and its first read meets the power-on
``reg_rst_n`` at 40.214 ns. The main testbench waits for a ``clk`` edge
before ``wait (go)`` and is not exposed. This is a bench artefact. With the
design's start values at zero and the bench's random, the main testbench
passed all 260 runs and the cut bench failed 6 of 20 seeds, all of kind C.

4. Checks
=========

Two emulations were built in copies of the bench, with nothing in the
project changed. The first set eight start values only: the bench's reset
nets to 1 and both ``stages`` to 11, so that the reset at time zero is a
falling edge at every flop. The second bound a module into the testbench
that holds ``core_rst_n`` and ``port_rst_n`` at 1 for 1 ps and clears both
``stages`` at release. All other state stayed random, the SRAM arrays, the
datapath registers without reset and the clock gate latches included. The
table compares the runs.

==================================================== ======= ======= ======
Build                                                Seeds   Runs    Fails
==================================================== ======= ======= ======
as ``make line-end``                                 1-20    280     117
eight start values set, cut bench ``go`` at 0        1-40    560     0
bound reset module                                   1-40    560     10 C
bound reset module, cut bench with a ``clk`` edge    1-40    40      0
before ``wait``  (``k_commit_repeat`` only)
==================================================== ======= ======= ======

No register without a reset and no SRAM word read before it is written
reached an output word, a register read or a port check in these runs.

5. Fix
======

No change of the RTL is needed. The random-start builds need a falling
reset edge at time zero: the bound module of section 4, compiled into the
random-start builds only, is the smallest change seen to work. Starting the
bench's resets at 1 and lowering them after time zero is not enough alone,
because ``stages`` can still start at 00 (seeds 1, 6 and 8 kept failing).
Verilator's ``--x-initial-edge`` mended seeds 1, 6 and 8 but made seeds 3 and
5 fail at time zero on ``a_fetch_latency``. The COMMIT cut bench now waits
for a ``clk`` edge before ``wait (bench.go)``, as in the last row of the
table of section 4, and ``make review-runs`` passed with it. The bound module
is not part of the project's builds, since none of them starts from random
values other than the sign-off bench's ``reset_both`` run, whose reset sweep
asserts the core reset again before its case.

6. Open
=======

Netlist runs from a random start were not played, and they draw other
start values. ``a_single_read`` (``rtl/tap_fetch.sv``, line 218) and
``a_buffer_room`` (``rtl/pix_out.sv``, line 155) have no reset clause, unlike
the other assertions, and so fire on random state in the first cycle. Seeds
above 40 were not played.
