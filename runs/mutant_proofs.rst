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

The equivalence tool leaves mutants 24 and 26 undecided, so ``make
mutant-proofs`` fails, and they remain survivors of the mutant check. No
directed test can catch them, because no port shows them. Section 7 proves
both by k-induction with an open tool, mutant 26 with ``scan_en`` low, and
lists what those proofs do not show.

7. Induction proofs of mutants 24 and 26
=========================================

Mutants 24 and 26 are proved equivalent to the unmutated units by k-induction
in SymbiYosys, with the relation between the two copies written out as
asserted invariants. Both proofs pass, so the two mutants are shown to change
no port of their unit in functional operation from reset. ``make
mutant-induction`` runs the proofs with their controls in about two minutes.
The sequential proofs of the equivalence tool in section 3 are unchanged and
still end undecided.

7.1 Miter
---------

Each miter (``tests/proofs/att_filter_miter.sv`` and
``tests/proofs/geometry_miter.sv``) holds the unit from ``rtl`` and a patched
copy of it, renamed with the suffix ``_mutant``, with every input shared.
Every output port of the two copies is compared in every cycle. The register
relation of sections 7.2 and 7.3 is asserted in the same miter, so the
induction proves the relation and the port equality together. The job files
are ``tests/proofs/att_filter_record_type.sby`` and
``tests/proofs/geometry_recip_shift.sby``, and ``tests/proofs/mutant_induction.sh``
applies the patches and checks each outcome.

The model is built in the steps below. Steps 2 to 4 each carry a check in
the job file that stops the run when its condition does not hold.

#. Case tables are kept as logic (``proc -norom``). A table turned into a ROM
   starts with free contents in the induction step, which gave a false
   induction failure on ``program_entry`` of ``att_filter``.
#. Every clock gate is read with the cell model that the long run uses
   (``tb/clock_gate_cell.sv``), a latch that is open while the clock is low
   and an AND with the clock. A check confirms that every latch of the model
   comes from that file.
#. ``formalff -declockgate`` moves every flop behind a gate onto ``clk``, with
   the latch output as its clock enable. The latch is then taken as open
   (``tests/proofs/transparent_latch.v``), so a gated flop loads in a cycle
   exactly when the gate enable of that cycle is set. A check confirms that
   ``clk`` is then the only clock of any flop.
#. ``rst_n`` is shown to reach the checks only through registers (their
   resets and clock enables).
#. One clock cycle with ``rst_n`` low is simulated (``sim -w``), and its end
   state becomes the initial state. ``rst_n`` is then held high. Registers
   without reset keep a free initial value.

The latch is open for the whole of a cycle step because the gate enable is
launched by ``clk`` and must settle before the next rising edge, which the
clock-gating checks of static timing cover. The flop then sees the same
enable as a clock-enabled flop would. The first model tried kept the latch
and both clock phases as steps, and section 7.5 explains why it was dropped.

Holding ``rst_n`` high after the first cycle is sound for the block. Every
register with a reset holds its reset value after any reset cycle, and every
register without one is free in the initial state (or equal in both copies
where section 7.3 pairs it, which the relation keeps true up to the reset).
The state after a later reset is therefore one of the initial states. During
a reset cycle the ports depend on the state alone, because ``rst_n`` reaches
no check except through registers.

The inputs are free in every cycle. ``scan_en`` is free in the ``att_filter``
miter. The ``geometry`` miter holds it low, because with every gate open the
result stage writes invalid products whose shift came from power-up. In the
netlist ``scan_en`` selects the scan path of every flop, so the RTL with
``scan_en`` high is not the function of the block.

7.2 Invariants of mutant 24
---------------------------

The mutant leaves ``record_type`` without reset and writes it under the same
condition as the design. The invariants are listed below.

==== ======================================= ===============================================
No.  Invariant                               Why it holds
==== ======================================= ===============================================
A1   Every register except ``record_type``   Both copies compute the same next value
     is equal in both copies                 wherever A2 and A3 hold, see below
A2   ``record_type`` is equal while the      The hold state is entered only by accepting a
     parser is in the hold, payload or busy  header, which writes ``att_data[31:28]`` in both
     state                                   copies. The payload state is entered only from
                                             hold and the busy state only from payload, and
                                             nothing else writes the type
A3   ``running`` is set only in the busy     ``engine_start`` sets ``running`` at the edge
     state                                   that moves the parser to busy, and
                                             ``engine_done``, the only exit from busy, clears it
==== ======================================= ===============================================

The type is read by ``last_payload``, ``entry_address`` and the payload load,
all in the payload state, and by the half-rate step, which needs ``running``.
A2 and A3 therefore keep every read of the type equal, which makes A1
inductive. All registers have a reset in the design, so no initial value is
paired. The mutant's ``record_type`` starts free.

7.3 Invariants of mutant 26
---------------------------

The mutant issues the reciprocal step and the odd Newton steps with a shift
of 28 in place of 30. The invariants are listed below.

==== ========================================== ============================================
No.  Invariant                                  Why it holds
==== ========================================== ============================================
B1   Every register except ``operand_shift``,   The operand, tag and writeback selection are
     ``partial_shift`` and ``product_shift`` of  equal in both copies, and B3 makes every
     the multiplier is equal in both copies      result that is read equal
B2   Where a multiplier stage is valid, its     An issue loads the shift and sets
     shift is equal in both copies, or is 30    ``operand_valid``. The two selections differ
     in the design and 28 in the mutant         only where the design gives 30 and the mutant
                                                28. Each later stage takes the shift of the
                                                stage before it when that stage is valid
B3   While ``product_valid`` is set, the        The multiplier builds only shifts 0, 8, 24,
     multiplier result is equal in both         27 and 29 and takes 28 and 30 alike as 30
     copies
==== ========================================== ============================================

The result is read only while it is valid, because every write in the
writeback is qualified by ``result_valid`` and, with ``scan_en`` low, every
gate follows its enable. B3 follows from B1 and B2. It is asserted as well,
so that the solver can merge the writeback paths of the two copies. The
operand and partial registers of the multiplier are compared as whole
register words (``u_operands.q``, ``u_partials.q``) for the same reason.
With the slices compared instead, the induction step did not finish in
10 minutes, nor that of two identical copies in 5 minutes.

Registers without reset start equal in both copies: the ray slots, the
matrix, the look vector, the nominal point, the quaternion, the accumulator,
the column offset, the ray table outputs and the operand, partial, product and
tag registers of the multiplier. The three shift registers start free in each
copy. The ray table outputs are ports, so without this pairing two identical
copies would already differ in the first cycle.

7.4 Results
-----------

The table lists the last run of ``make mutant-induction`` (77 s in all), with
smtbmc on z3 4.13.3, SymbiYosys 0.68 and Yosys 0.69, at most two solver
processes at a time. The geometry multiplier holds a 64-bit sum, so z3 is
used for both jobs. The wall times are those of the script's summary, and the
geometry proof took between 35 s and 52 s over the last three runs.

=========================== =============== ========= =========== =========
Job                         Task            Expected  Outcome     Wall time
=========================== =============== ========= =========== =========
``att_filter_record_type``  proof           pass      pass        2 s
``att_filter_record_type``  control         fail      fail        1 s
``att_filter_record_type``  control_ports   fail      fail        10 s
``att_filter_record_type``  drop_type       unknown   unknown     2 s
``att_filter_record_type``  drop_busy       unknown   unknown     2 s
``geometry_recip_shift``    proof           pass      pass        35 s
``geometry_recip_shift``    control         fail      fail        3 s
``geometry_recip_shift``    control_recip   unknown   unknown     11 s
``geometry_recip_shift``    drop_shift      unknown   unknown     11 s
=========================== =============== ========= =========== =========

Both proofs pass at an induction depth of two cycles, with the base case from
the initial state of section 7.1::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The ``att_filter`` miter holds 47 assertions after loops are unrolled, and
the ``geometry`` miter 110.

7.5 Controls and dropped invariants
-----------------------------------

Each proof was run on a control patch that changes the ports, and once
without an invariant that it needs. The runs are listed below.

===================================== ===================================================
Run                                   Outcome
===================================== ===================================================
``att_filter_record_type_cut``,       Counterexample from reset at step 4, at A2. A
full proof                            header that cuts a record in the payload state
                                      does not write the type
``att_filter_record_type_cut``,       Counterexample at step 8 at ``att_ready``. A set
ports only, 20 cycles                 record is cut by a rate record, and the design
                                      goes busy after three words while the control
                                      waits for a fourth
``geometry_default_shift_29``,        Counterexample from reset at step 2, at B2 of the
full proof                            operand stage, after the first matrix product
``geometry_recip_shift_29``,          Induction fails at B2 of the operand stage
full proof at depth 2
A2 dropped                            Induction fails at ``att_ready``,
                                      ``parse_state``, ``running``, ``pc`` and ``v``
A3 dropped                            Induction fails at ``v``
B2 dropped                            Induction fails at B3
===================================== ===================================================

``geometry_recip_shift_29`` sets 29 in the branch of mutant 26. It is first
issued about 60 cycles after reset, and a base case of that depth did not
finish (it reached step 10 after 47 s), so that control shows only its induction
failure. ``geometry_default_shift_29`` changes the default shift to 29 and is
reached in the second cycle. Both geometry controls change the block ports.
``make line-end`` with ``LINE_END_MUTANT`` set to either patch gives
``BENCH FAIL 65 errors``, and with ``geometry_recip_shift.patch`` it gives
``BENCH PASS``. The case
``j_line_end`` does not cut a record, and it passes with
``att_filter_record_type_cut.patch``.

The checks of the model were each seen to stop a run: a job without
``formalff -declockgate`` (33 clocks found in place of 1), a miter that reads
``rst_n`` in a port assertion, and a unit with one more latch. The script
fails every row when its time limit is set to 1 s.

Two models were dropped before these runs. In the first, each clock phase
was a step and the gate latch was kept, and in both models the asynchronous
resets were kept. There a register value is a multiplexer of sampled values
or of its reset value, and the solver did not merge the two multipliers of
the copies. Two copies of a 32 x 9 bit multiply-accumulate passed in 0.3 s
with plain registers, and did not finish in 120 s with a step for each clock
phase or with an asynchronous reset. Yices did not finish the plain pair in
120 s either. In that form the induction step of the ``att_filter`` miter did
not finish in 10 minutes with z3, nor that of two identical copies in 5
minutes with Yices.

7.6 Not shown
-------------

The following is not shown by these proofs.

- The claim for mutant 26 holds with ``scan_en`` low. With ``scan_en`` free
  the mutant differs in RTL, because the result stage writes invalid
  products. A run with ``scan_en`` free and the shift registers paired at
  start was not made.
- The timing assumption of the gate model, a gate enable settled before the
  rising edge, is left to static timing. Glitches and the timing of reset
  release are not modelled.
- Resets after the first cycle are covered by the argument of section 7.1,
  not by the solver.
- The proofs are on the RTL units. They cover the block by the argument of
  section 2, and no netlist was proved.
- The sign-off mutant check was not run again and still counts 24 and 26 as
  survivors, and ``make mutant-proofs`` still fails on them.

8. Seed-2 survivor in the self-test sequencer
=============================================

A mutant check with another draw (``signoff run signoff/monoceros_gc.toml
--only mutants --seed 2 -j 4`` on commit c3345ab, 313 s, ``PASS mutants 2
of 2 items passed``) left mutant 7 in ``mbist_ctrl`` as a survivor. Its row
of ``mutants/mutants.csv`` is::

    7,all,survived,,"rtl/mbist_ctrl.sv:328: bit 1 of a constant inverted in
    'clear_pending ? 6'd0 : fail', in the logic of u_mbist_ctrl.fail_shown
    (Yosys's $mux, pin B, bit 1 of 6)"

The mutant shows the fail bit of macro 1 (MBIST_STATUS bit 9) in the one
cycle after a start is accepted, while ``clear_pending`` is set, in place of
the cleared fail bits. ``tests/mutants/mbist_ctrl_clear_bit1.patch`` makes
the same change. The run also left mutants 10 (``reg_file``,
``commit_pending`` stuck at 0 in a shadow register's enable) and 98
(``geometry``, the match of ``matrix_done`` inverted), which this section
does not answer. Section 9 proves mutant 98.

The proof below shows the mutant equivalent at the ports of the register
port and the sequencer over both clocks, as long as the resets keep their
minimum lengths. ``make mbist-status-induction`` runs it with its controls
in about three and a half minutes.

8.1 Where a read could see it
-----------------------------

MBIST_STATUS reaches ``reg_rdata`` only through ``read_hold``, which loads
in a cycle with ``access`` set. The start is written in a cycle ``n`` and
``clear_pending`` is set in cycle ``n + 3``. A read executed in ``n + 3``
needs ``ack_level`` low there, so ``request_seen`` low in ``n + 1`` or
``n + 2`` and high again in ``n + 3``. The request level would then be
sampled low at no more than two consecutive ``clk`` edges between the two
accesses. The handshake lowers it only after the acknowledge has crossed
back, and raises it again only after the acknowledge is seen low. A
``reg_rst_n`` holds it low for the whole reset, and in function mode for
two more ``reg_clk`` edges of the synchronizer. With ``reg_rst_n`` at its
minimum of four ``reg_clk`` cycles it is low at three ``clk`` edges or
more.
The proof checks this argument over every order of the two clocks' edges.

8.2 Model
---------

The miter (``tests/proofs/mbist_status_miter.sv``) holds ``reg_port``, with
``reg_file`` inside it, and ``mbist_ctrl`` twice, the second copy with the
patched sequencer renamed ``mbist_ctrl_mutant``. They are wired as in
``monoceros_gc``, behind one copy of its two reset synchronizers. Every
output of the two units is compared in every step. MBIST_STATUS and
MBIST_FAIL go to the register file alone, so the rest of the block sees the
mutation only through these outputs. The job file is
``tests/proofs/mbist_ctrl_clear_bit1.sby``, and
``tests/proofs/mbist_status_induction.sh`` builds the mutant, reads the
kit's models of the two tie cells of the revision field and checks each
outcome.

Each step of the model is one event of the two asynchronous clocks: a
rising edge of ``clk``, of ``reg_clk``, or of both at once. Both clocks are
the step clock through a clock gate with the cell model of section 7.1,
enabled by a free input each. ``formalff -declockgate`` then moves every
flop onto the step clock, in two passes because the gates inside the units
are fed by the gated ``clk``. A check confirms that one clock is left. The
resets stay inputs with their asynchronous assertion, rather than being held
high after one cycle as in section 7, because a cut start is the case in
question. All other inputs of the two units are free in every step, and
``scan_en`` is held low as for mutant 26.

The inputs keep the rules below, which come from the specification,
section 10.

================================ ============================================
Rule                             Reason
================================ ============================================
An edge in every step            A step without an edge would repeat a state
Between two ``reg_clk`` edges, a ``reg_clk`` is 20 ns against 10 ns in
``clk`` edge in a step of its    function mode and of the same period in test
own                              mode, so it is never the faster clock
``reg_rst_n`` low over at least  Its minimum length
4 ``reg_clk`` edges
``rst_n`` low over at least 8    Its minimum length, long enough for the
``clk`` and 3 ``reg_clk`` edges  reg_clk side to see it
``test_mode`` constant, low in   The two modes
``proof`` and high in
``proof_test``
Both resets low in the first     The block starts from reset. Registers
step                             without reset (the holding registers and
                                 ``read_hold``) start equal in both copies
================================ ============================================

8.3 Invariants
--------------

The invariants are listed below. Each holds in the unmutated copy, and C2 is
the claim of section 8.1.

==== ============================================ ============================================
No.  Invariant                                    Why it holds
==== ============================================ ============================================
C1   Every register of the two units is equal in  The copies differ only in MBIST_STATUS
     both copies                                  while ``clear_pending`` is set, which C2
                                                  keeps out of ``read_hold``
C2   ``access`` is never set while                Section 8.1
     ``clear_pending`` is set
C3   ``mbist_start`` implies ``ack_level``,       Each follows the one before it by one
     ``start_pending`` implies no test running,   ``clk`` edge, and all are cleared by the
     and ``clear_pending`` implies ``busy`` and   core reset
     the lead phase
C4   ``busy`` is set exactly while the sequencer  An accepted start sets both, and the end
     is out of its idle phase                     of a test clears both
C5   The second stage of each reset synchronizer  The stages fill with ones from the first
     is set only if the first is
C6   While ``rst_n`` is low, ``core_rst_n``,      The core reset clears the core side at
     ``ack_level``, ``core_alive`` and            once, and the reg_clk side samples the
     ``request_seen`` are low, and the            cleared levels at its next two edges
     reg_clk side's synchronizer stages of
     ``ack_level`` and ``core_alive`` are low
     after one and two ``reg_clk`` edges
==== ============================================ ============================================

C3 to C6 exclude start states of the induction that no reset reaches, such
as a start pending during a test, or an acknowledge seen on the reg_clk side
after a core reset long enough to have cleared it.

8.4 Results
-----------

The table lists the last run of ``make mbist-status-induction`` (198 s in
all), with SymbiYosys 0.68, Yosys 0.69, smtbmc on z3 4.13.3 for the
induction and ``abc bmc3`` for the two searches, one solver process at a
time. A first search with smtbmc on Yices needed three and a half minutes
to reach step 16, so the searches use ``abc bmc3``.

=========================== ================== ========= =========== =========
Job                         Task               Expected  Outcome     Wall time
=========================== ================== ========= =========== =========
``mbist_ctrl_clear_bit1``   proof              pass      pass        24 s
``mbist_ctrl_clear_bit1``   proof_test         pass      pass        21 s
``mbist_ctrl_clear_bit1``   control_short      fail      fail        27 s
``mbist_ctrl_clear_bit1``   reach_start        fail      fail        12 s
``mbist_ctrl_clear_bit1``   drop_start         unknown   unknown     27 s
``mbist_ctrl_clear_bit1``   drop_phase         unknown   unknown     30 s
``mbist_ctrl_clear_bit1``   drop_sync_fill     unknown   unknown     29 s
``mbist_ctrl_clear_bit1``   drop_core_reset    unknown   unknown     28 s
=========================== ================== ========= =========== =========

Both proofs pass at an induction depth of 14 steps, with the base case from
reset::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

8.5 Controls and dropped invariants
-----------------------------------

``control_short`` lets ``reg_rst_n`` rise after one ``reg_clk`` edge in test
mode, where it bypasses its synchronizer, and compares the ports alone. It
gives a trace from reset in 16 steps, with ``reg_clk`` at half the rate of
``clk``. A start is cut by ``reg_rst_n`` after the core has executed it, the
repeated read of MBIST_STATUS is executed in the cycle after the start is
accepted, and ``reg_rdata`` then reads 0x0000_0001 in the design and
0x0000_0201 with the mutant::

    summary: engine_0 (abc bmc3) returned FAIL
    summary:   failed assertion ... at mbist_status_miter.sv:315.5-315.54 step 16

``reach_start`` asserts that ``clear_pending`` is never set, under the rules
of function mode. It fails at step 19, after both resets and a start, so the
rules leave a start reachable. Without C3 the induction fails at C2, and
likewise without C5 or C6. Without C4 it fails at C3.

The checks of the model were each seen to stop a run: a job with one pass of
``formalff -declockgate`` left two clocks and stopped at the clock check,
and the script fails every row when its time limit is set to 1 s.

Two more searches were run once from a copy of the miter that is not kept.
With the one-edge ``reg_rst_n`` of ``control_short`` and the edge counts of
the two clocks kept within one of each other (the same rate), ``abc bmc3`` found a trace at step 33 that also passes
through a core reset. In function mode, with the one-edge ``reg_rst_n``
behind its synchronizer, it reached step 21 without a trace and was stopped
after about three minutes, so that case is undecided. A simulation in the
capture timing of the specification (both clocks at 40 ns, ``reg_rst_n``
low for one ``reg_clk`` cycle, written for this study and not kept) saw the
read executed in the cycle after acceptance, but the port returned the data
of the cut write (0x0000_0000) in place of MBIST_STATUS, because the
acknowledge of the cut write had not yet fallen when the read was requested.

8.6 Not shown
-------------

- With ``reg_rst_n`` shorter than four ``reg_clk`` cycles in test mode, the
  mutant does change ``reg_rdata`` (``control_short``). The specification
  gives the minimum lengths without naming a mode, and lets a capture
  pattern assert and release the resets within the scan ports' budget. If
  that is meant to allow shorter pulses, the mutant is observable in capture
  mode, and no own test for that case was written.
- In test mode, edges of the two clocks that coincide are covered only in
  the order in which the ``clk`` edge comes first.
- ``scan_en`` is held low, as for mutant 26.
- Metastable samples are covered only as either order of two edges, and the
  timing of reset release is not modelled.
- The sign-off mutant check was not run again with this proof, and it still
  counts mutant 7 as a survivor with ``--seed 2``.

9. Seed-2 survivor in geometry
==============================

The seed-2 draw was made again on commit 1dbda52, whose RTL and testbench
equal those of c3345ab (``signoff run signoff/monoceros_gc.toml --only
mutants --seed 2 -j 4``, 241 s, ``PASS mutants 2 of 2 items passed``). It
left the same three survivors. The row of mutant 98 in
``mutants/mutants.csv`` is::

    98,control,survived,,"rtl/geometry.sv:372: the case match for 'if
    (matrix_done) begin' inverted, in the logic of u_geometry.iteration"

The line is that of the ``if`` in the settle branch, but the match that is
inverted is the one of the case item ``PHASE_SETTLE`` in the multiplexer that
Yosys builds for ``iteration`` alone. Section 8 and the release 1.4 record
call it the match of ``matrix_done``. The mutated netlist of the check holds
the change as follows (``_2265_`` is ``phase``, ``_2255_`` is ``iteration``,
``_2257_`` is ``matrix_done`` and ``_3098_`` is ``phase == PHASE_RAYS``)::

    assign _3099_ = _2265_ == 2'h2;
    assign _3896_ = _3099_ ^ _3953_[98];
    assign _3077_ = _2257_ ? 2'h0 : _2255_;
    assign _0354_ = _3896_ ? _3077_ : _2255_;
    assign _0355_ = _3098_ ? _3069_ : _0354_;

With the mutant on, ``iteration`` therefore holds in the settle phase, and
is cleared by ``matrix_done`` in the idle, matrix and drain phases and in
the three unused codes of ``phase``. The ray phase is unchanged.
``tests/mutants/geometry_settle_iteration.patch`` makes the same change in
the RTL. It drops the clear from the settle branch and clears ``iteration``
after the case statement when ``matrix_done`` is set outside the settle and
ray phases. The patch was compared with the netlist lines above by reading,
not by a proof.

9.1 Why no port can show it
---------------------------

``iteration`` is 0 whenever the sequencer is outside the ray phase. The reset
clears it, and the ray phase is left only at ``program_end``, which needs the
end of a group in the offset step. The offset branch of the same edge clears
``iteration``. No other phase writes it in the design. Both changes of the
mutant therefore write 0 into a register that already holds 0, so the
register is equal in both designs in every cycle.

9.2 Model and invariant
-----------------------

The proof uses the ``geometry`` miter of section 7.1 and its flow
unchanged, with the patched unit as the second copy. The relation of section
7.3 holds with every shift equal, and one invariant is added to it.

==== ============================================ ============================================
No.  Invariant                                    Why it holds
==== ============================================ ============================================
B4   ``iteration`` of the design is 0 wherever    Section 9.1. With B4, both copies write the
     ``phase`` is not ``PHASE_RAYS``              same value into ``iteration`` in every
                                                  phase, so B1 stays inductive for it
==== ============================================ ============================================

B4 is asserted in the miter for every job, so the proof of mutant 26 now
carries it as well. ``make mutant-induction`` passed with it (68 s in all,
the proof of mutant 26 in 31 s). The job file is
``tests/proofs/geometry_settle_iteration.sby``, and
``tests/proofs/settle_iteration_induction.sh`` copies the sources, applies
the patches and checks each outcome. ``make settle-iteration-induction``
runs it.

9.3 Results
-----------

The table lists the last run of ``make settle-iteration-induction`` on commit
73421b8 (46 s in all), with SymbiYosys 0.68, Yosys 0.69 and smtbmc on z3
4.13.3 for every task, one solver process at a time. The multiplier holds a
64-bit sum, so Yices is not used.

============================= ================ ========= =========== =========
Job                           Task             Expected  Outcome     Wall time
============================= ================ ========= =========== =========
``geometry_settle_iteration`` proof            pass      pass        27 s
``geometry_settle_iteration`` control          fail      fail        3 s
``geometry_settle_iteration`` drop_iteration   unknown   unknown     15 s
============================= ================ ========= =========== =========

The proof passes at an induction depth of two cycles, with the base case
from the initial state of section 7.1, and the miter holds 111 assertions::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The proof took between 20 s and 27 s over four runs.

9.4 Control and dropped invariant
---------------------------------

The control ``geometry_settle_iteration_reset_one.patch`` is the mutant with
the reset value of ``iteration`` set to 1. The first line after a reset then
starts its first ray group with one height iteration done, which changes the
ports. ``make line-end`` with ``LINE_END_MUTANT`` set to the control gives
``BENCH FAIL 1 errors`` at a read of CLAMP_COUNT, which counts four rays with
a post clamp, and the case ends after 22,443 cycles in place of 22,475::

    ERROR: reg_ops record 51: read 34 gave 000433c0, expected 000033c0
      under mask ffffffff, at 221444486

With ``geometry_settle_iteration.patch`` the same run gives ``BENCH PASS``.
The proof's control task gives a counterexample at step 0, at the equality of
``iteration`` in B1. Without B4 the induction step fails at the same
assertion.

A first control set ``iteration`` to 1 in the settle branch alone. Its copies
part only when the sequencer leaves the settle phase, more than 20 cycles
after reset. A search with ``abc bmc3`` to 40 cycles was still in cycle 3 when it
was stopped at 1,200 s, because every cycle asks the solver to show the
multiplier products of the two copies equal. That control is not kept.

The script fails every row when its time limit (``MUTANT_INDUCTION_BUDGET``)
is set to 1 s.

9.5 Equivalence tool
--------------------

The sequential proof of section 3 was also run on this patch once, as the
only row of the mutant proofs script with a wall budget of 1,200 s. Like
those of mutants 24 and 26, it ended undecided at 1,093 s, without a
relation between the registers and without a trace in which the designs
part. The relation needs B4, which is not an equality of registers. The row
is not kept in ``make mutant-proofs``, and the tools document, section 4,
gives the verdict line.

9.6 Not shown
-------------

- ``scan_en`` is held low, as for mutant 26.
- Resets after the first cycle are covered by the argument of section 7.1,
  not by the solver.
- The proof is on the RTL unit, and no netlist was proved.
- The patch stands for the check's mutant by the reading of section 9. The
  check's own mutated netlist was not proved against the patched RTL.
- The sign-off mutant check does not read this proof, so it still counts
  mutant 98 as a survivor with ``--seed 2``.
