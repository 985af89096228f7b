.. ===========================================================================
.. mutant_proofs.rst -- proofs and tests of surviving mutants
.. ===========================================================================

=====================================
Surviving mutants: proofs and tests
=====================================

1. Survivors
============

The mutant check of the last whole sign-off run left three survivors whose
change cannot reach a port. The sign-off command's own proof of each was
still undecided after its time limit, so each was studied in the RTL and then
given to the equivalence tool. The table lists them with the reason that no
stimulus can show them.

==== ============================================ ============================================
No.  Mutant                                       Why no port can show it
==== ============================================ ============================================
10   ``tap_decode``, line 51: bit 1 of            The sum is compared with 2047 for the last
     ``first_column`` stuck at 1 in the clamp     kernel column. Setting bit 1 adds 2 only
     test of kernel column 3                      where it is 0, and changes the test only for
                                                  ``first_column`` of 2043 or 2044. Bit 1 of
                                                  2043 is already set, and at 2044 the column
                                                  is 2047 either way.
24   ``att_filter``, line 319: ``record_type``    The type is read only in the payload and busy
     is never reset                               states and while the update runs, which only
                                                  happens in the busy state. From reset every
                                                  path to them accepts a header, and the header
                                                  writes the type.
26   ``geometry``, line 500: bit 1 of the         The reciprocal step and the odd Newton steps
     shift after the reciprocal test stuck at 0   shift by 28 in place of 30. The multiplier
                                                  builds only shifts 0, 8, 24, 27 and 29 and
                                                  takes any other as 30, and the shift is read
                                                  nowhere else.
==== ============================================ ============================================

2. Method
=========

Each mutant is written as a patch in ``tests/mutants`` and applied to a copy
of the RTL in the build folder. The unit that holds the mutation is
synthesized from that copy and proved against the unmutated RTL of the same
unit at the unit's ports. A unit proof covers the block, because the rest of
the design sees the unit only through those ports. Mutant 10 is proved
combinationally. Mutants 24 and 26 need sequential equivalence from the core
reset with registers free, since the mutated design holds other values in
``record_type`` or in the multiplier's shift registers.

A control patch sets the same bit in the clamp test of kernel column 2, where
``first_column`` of 2044 gives column 2047 in place of 2046. The proof must
find it different, or the pass of mutant 10 would mean nothing.

The proofs run with ``make mutant-proofs``. The tools, options and job file
are described in the tools document, section 4.

3. Results
==========

The last run gave the results below, on 3 threads with a wall budget of
600 s for each proof.

============================ ============== ============ ============ =========
Patch                        Unit           Claim        Outcome      Wall time
============================ ============== ============ ============ =========
``tap_decode_last_column``   tap_decode     ports, all   equivalent   under 1 s
                                            inputs
``tap_decode_third_column``  tap_decode     ports, all   different    1 s
(control)                                   inputs
``att_filter_record_type``   att_filter     from reset   undecided    545 s
``geometry_recip_shift``     geometry       from reset   undecided    548 s
============================ ============== ============ ============ =========

The proof of mutant 10 is decided and carries a checked certificate::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode strict, register by register

The control was found different at the first frame, at bit 0 of kernel
column 2 (``kernel_column[6]``), as expected.

The sequential proofs of mutants 24 and 26 were not decided. Both ended at
the budget without a register relation and without a trace in which the
designs part::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 545 s; no-proof no relation between the registers
    was found

Neither proof counts as a pass. The relation that each would need is not an
equality of registers. For mutant 24 the two types agree only in the
payload and busy states, and for mutant 26 a shift register of 28 stands
for one of 30.

4. Other attempts
=================

Before the unit proofs, the same three mutants were tried on the whole block
and the two sequential ones with other settings. None was decided, as the
table shows.

=========================== ============ =============================== ============ =========
Patch                       Unit         Setting                         Outcome      Wall time
=========================== ============ =============================== ============ =========
``geometry_recip_shift``    block        from both resets, 900 s budget  undecided    690 s
``geometry_recip_shift``    block        as the project's netlist proof  undecided    544 s
``tap_decode_last_column``  block        register by register            undecided    49 s
``tap_decode_last_column``  block        as the project's netlist proof  undecided    503 s
``att_filter_record_type``  att_filter   from reset, registers without   undecided    541 s
                                         reset chosen after it
=========================== ============ =============================== ============ =========

The block proof of mutant 10 was left undecided although the unit proof
passes, and the synthesized netlist of the unmutated RTL passed the same job
in 17 s. The register-by-register attempt stopped on registers that no name
pairs.

Mutant 24 was also tried once with an open tool, since the equivalence tool
had failed at it. A miter of the two ``att_filter`` RTL versions, with the
reset asserted in the first step, the clock gate as a latch model and both
clocks of the gate as steps, ran under SymbiYosys with ``abc pdr``. It
reached frame 29 with no proof and no counterexample when it was stopped at
600 s. That miter is not kept in the repository.

5. Survivors after clock gating
===============================

Once the load-enabled register groups of 8 bits or more were clocked through
clock gates, the mutant check of ``make bench`` caught 18 of 20 control
mutants. The two survivors are listed below with their answer.

==== ================================================ ==========================
No.  Mutant                                           Answer
==== ================================================ ==========================
90   ``coord_interp``, line 225: ``generate_pixel``   Caught by the new case
     stuck at 1 in ``generate_pixel && line_end``     ``j_line_end``
96   ``att_filter``, line 532: ``digit_index`` is     Proved equivalent by the
     never reset                                      mutant check itself
==== ================================================ ==========================

5.1 Mutant 90
-------------

With the mutant, a line ends as soon as the pixel count reaches 2047, also in
a cycle in which the issue stage holds. The coordinate of pixel 2047 is then
never generated. The line state returns to idle and the line count advances
in every cycle until the next line clears the pixel count, so every later
word is wrong. The mutant therefore shows only if the issue stage holds while
the coordinate of pixel 2046 waits, and two of the three causes of a hold
cannot do that:

- The pace holds the issue only with two kernel columns, and the block is
  built with four.
- The credits start at 24 and come back four at a time, and a line has 2,048
  pixels. They run out only after a multiple of four pixels of a line has
  issued, never after 2,046.

That leaves an empty slot, which pixel 2046 needs when the bank that takes a
new kernel row holds neither of its two words. The reference model marks such
a slot in its tap reads. A scan of the model's results for cases
``a_sustained`` to ``i_phases`` found no slot at pixel 2046 in any of their
391 output lines, and at most one slot in the last 64 pixels of any case. The
long run was not scanned.

The new case ``j_line_end`` is written by ``tests/line_end/gen_line_end.py``
with the reference model. A yaw of 12 mrad lets the source row fall by 25/32
of a row a ray, and a roll of 1.2275 mrad puts the step between two rows
exactly between pixels 2045 and 2046. The columns are shifted by 6 pixels, so
the kernel of pixel 2046 spans two words. Output lines 2 to 6 of its 7 lines
need the empty slot at pixel 2046. The generator fails when fewer lines do,
which was seen with a roll of 1.23 mrad (no line). The run is ``+test=j_line_end``
of the unchanged testbench, listed as the twelfth run of the testbench in
the design description, so that the bench, coverage and mutant checks count
it at a release too. ``make line-end`` runs it alone, and ``LINE_END_MUTANT`` runs it on a patched
copy of the RTL.

The table lists the runs of the case.

================================================ ===========================================
Run                                              Outcome
================================================ ===========================================
``make line-end``                                BENCH PASS, 22,475 cycles, 9 s with the build
``make line-end`` with                           BENCH FAIL, 65 errors
``coord_interp_line_done.patch``
Instrumented mutant bench, no mutant             BENCH PASS
Instrumented mutant bench, mutant 90             BENCH FAIL, 65 errors
Instrumented mutant bench, mutant 96             BENCH PASS
Mutant check with the case as an extra bench     19 of 20 control mutants caught, 283 s
================================================ ===========================================

The patched run fails at the end of line 2, the first line with the slot::

    MISMATCH: segment 0 word 1535 (line 2 word 511): expected sol 0 block 0
      data 056006a005fc0530, got sol 0 block 0 data 00a706a005fc0530
      pixel 2047: expected value 1376 flags 0, got value 167 flags 0
    ERROR: segment 0 line 2: 2053 cycles from word 0 to word 511, expected
      2047 (3 empty slots)
    BENCH FAIL 65 errors: error limit

With the case as the twelfth run, ``make bench`` catches 20 of 20 control
mutants and 27 of 30 of the whole draw, one of each proved equivalent by the
mutant check.

5.2 Mutant 96
-------------

``digit_index`` counts the four digit cycles of the attitude filter's
multiplier. It is read in the issue condition, in the sign of the last digit
and in ``last_digit``, and each of these reads is qualified by
``multiply_busy`` or only reaches a register while ``multiply_busy`` is set.
``multiply_busy`` is reset, and it is set only by an issue, which also loads
``digit_index`` with 0. While ``multiply_busy`` is clear the digit clock is
gated off unless an issue is made, so the unreset value is never read.

An own proof of a patch with the same change, in the sequential form used
for mutants 24 and 26, ended undecided after 540 s (no relation between the
registers was found). Once the case ``j_line_end`` had joined the bench, the
mutant check of the sign-off command proved mutant 96 equivalent itself, so
the own job was not kept.

6. Open
=======

Mutants 24 and 26 remain without a decided proof, and they remain survivors
of the mutant check. No directed test can catch them, because no port shows
them. The reasoning of section 1 is checked by reading only.
