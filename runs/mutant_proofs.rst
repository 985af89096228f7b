.. ===========================================================================
.. mutant_proofs.rst -- proofs of three mutants that change no port
.. ===========================================================================

=====================================
Mutants that change no port: proofs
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

5. Open
=======

Mutants 24 and 26 remain without a decided proof, and they remain survivors
of the mutant check. No directed test can catch them, because no port shows
them. The reasoning of section 1 is checked by reading only.
