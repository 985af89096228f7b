.. ===========================================================================
.. 10_rtl_findings.rst -- RTL changes called for by check runs
.. ===========================================================================

=====================================
RTL changes called for by check runs
=====================================

1. Output packing under the mutation reader
===========================================

The first mutation run could not start: with no mutant on, every testbench
run failed on the RTL as the mutation reader takes it::

    MISMATCH: segment 0 word 0 (line 0 word 0): expected sol 1 block 1
      data 00a6014b003c002f, got sol 1 block 1 data 00a600000000002f

Pixels 1 and 2 of every output word were zero. The packing register was
written through a variable part select (``pack_pixels[16*pack_count +:
16]``), which that reader took at the width of the two-bit count. The write
now uses constant slices selected by the count, the same logic for every
reader. Afterwards the mutation check caught 27 of 30 and 15 of 20 mutants,
and, with the better tests of the edges case and the line-cycle check, 27
of 30 and 18 of 20.

2. Output marks after reset
===========================

The four-state reset check failed on the RTL and on the routed netlist::

    pix_out_sol and pix_out_block unknown at 398 checked edges (796 unknowns)

Both marks came straight from the head of the output buffer, which has no
reset, and stayed unknown while ``pix_out_valid`` was low. They are now
qualified by the valid flop, and the check reads no unknown control output
after reset. The output words of every run were unchanged.

3. Assertions in four states
============================

In the four-state simulator every testbench run printed BENCH PASS but
exited 1: the weight-range assertion read the column weights one cycle
before they are selected, and the fetch-latency assertion fired from a
random start before reset. The column weights are now checked at the cycle
they are used, and both assertions are disabled in reset. All eleven runs
pass in both simulators. The RTL was frozen after this change.

3. A write in the cycle of a snapshot
=====================================

The registers run gained a sweep of COMMITs and LOOK_X0 writes across the
snapshot that applies a pending commit, one clk cycle at a time. Both kinds
must turn from before to after the snapshot at the same offset, since the
snapshot acts first (specification, section 2.2). The run failed::

    ERROR: writes to 10 turn at offset 94, writes to 22 at 93, although
      both cross the same way

In the register file the drop test and the shadow enable read
``commit_pending`` before the snapshot's own clear, so a configuration
write in that cycle was dropped and counted in ``write_dropped``, and a
COMMIT in it was dropped as well. Both now take a commit applied in the same
cycle as already gone (commit 40fa1a7), and both kinds turn at offset 93.

4. GEOM_CYCLES read in the cycle after a program
================================================

With the sweep placed exactly at any clock phase, the registers run failed
in the four-state simulator at seed 2 on a background read::

    GEOM_CYCLES = 0x00000666: last program 1638, largest 0

The largest count since reset is registered one cycle after the last count,
so a read in that cycle returned a largest count below the last one. The
read now takes the larger of the two. The run passes at seeds 1, 2, 3, 5
and 7, and in Verilator.
