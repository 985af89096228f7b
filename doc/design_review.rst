.. ===========================================================================
.. design_review.rst -- review findings, fixes and covering tests
.. ===========================================================================

==========================
Monoceros-GC design review
==========================

1. Scope
========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. The specification was then reviewed twice
in the same way, and the memory self-test of release 1.3 (section 5), the
ECO readiness of release 1.4 (section 6) and the metal-only ECO of release
1.4.1 (section 7) were reviewed before their design work. Each finding below
gives the failing case, its severity, the fix or the reason for none, and the
run that covers it. Severity is serious
where the block hangs, misses a requirement or gives output that differs from
the model, moderate where a legal sequence gives an outcome that a master or
testbench cannot predict, and minor otherwise.

A covering run is one of the testbench runs (Monoceros-GC testbench, section
2), a check of the whole sign-off run of the routed layout (Runs 11, section
4), or one of the project's own checks of the same build, the long run
included. Every testbench run
and every one of these checks passed in that build. The tap-fetch latency
assertion of the RTL is live in every testbench run. A finding that no run
exercises is marked not covered, with the reason. The findings of section
5 are covered by the runs of the release 1.3 build (Runs 22, section 5),
where every one of them passed. The runs that cover section 7 have not been
made, as that section states.

2. Review of the plan
=====================

The findings of the plan review are listed below. Their fixes are part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Toggle handshake with one side reset. After one write both toggles are
       1, and ``rst_n`` alone clears the core toggle, so after the release the
       core repeats the write and the next access is acknowledged early or
       held.
     - serious
     - Request and acknowledge levels, a new request only after the
       acknowledge is seen low, holding registers without reset, an access
       cut by ``rst_n`` executed exactly once, before the reset (its effect
       cleared) or after the release, and no access executed while the core
       is in reset (specification, section 10.3).
     - reset_core, reset_reg and reset_both (the reset in each of 48 core
       cycles after ``reg_req`` rises, and a read in the first cycle after a
       second reset)
   * - R2
     - Span of eight source rows. Rays 0 and 32 at source lines 1000.3 and
       1005.2 need rows 999 to 1007, and line 1007 overwrites the slot of
       999. Protecting the waiting line deadlocks, and protecting only the
       running line makes the output depend on input timing.
     - serious
     - One window per output line from its ray table, the line starts when
       the window top is complete, input held only before it overwrites the
       window bottom, rows clamped into the window in RTL and model and
       counted.
     - edges (a span of nine rows, a window held back)
   * - R3
     - Tile switch. A tile for line 1000 sent during line 999 needs 1,025
       cycles against a 500-cycle allowance. Keeping the old tile makes the
       switch line depend on port timing. After ``rst_n`` no tile is active,
       so a wait for a future first line never ends. A lookup at post row 63
       reads row 64, which is row 0 of the other tile.
     - serious
     - The first line is binding and the geometry waits, counted. The first
       tile after ``rst_n`` is active once loaded. Post coordinates are
       clamped to 0 to 62 + 255/256 and counted.
     - tiles (a late tile with a counted wait, a first tile for line
       0xFFF0), workload (a tile switch) and edges (post clamps)
   * - R4
     - Record timing. A rate record tagged n applied on arrival before the
       snapshot of line n - 1 changes line n - 1. A star record tagged j just
       before its snapshot delays the geometry by about 1,340 cycles with a
       bit-serial multiplier, so the line exceeds 2,500 cycles.
     - serious
     - A record tagged t waits at the port until the snapshot of line t - 1,
       and the snapshot of line t waits for the filter. A 32 x 8 multiplier
       finishes a star and a rate record of one tag in about 280 cycles. Tags
       are 16 bits, compared modulo 2^16. A late record goes to the next line
       and is counted.
     - workload (star and rate records of one tag) and attitude (records
       held behind one tagged ahead, a late record)
   * - R5
     - Coefficient sums. Rounding each weight alone leaves phases 1, 2, 6, 7,
       10, 22, 25, 26, 30 and 31 at 255 or 257, so a flat 4095 field comes
       out as 4063 in bands.
     - serious
     - The rounding residual is added to the largest weight, so every phase
       sums to 256, asserted in the model.
     - flat (fields of 0, 2048 and 4095 at all 32 phases in both passes)
       and phases
   * - R6
     - Register landing line. Two gain writes land 12 to 16 core cycles
       apart, so a star record can use the new attitude gain with the old
       bias gain, and multi-word settings tear across a geometry start.
     - serious
     - Shadow registers and a COMMIT that names the output line, copied at
       that line's snapshot, with APPLIED_LINE in status.
     - registers and workload (a commit in traffic, APPLIED_LINE read back)
   * - R7
     - DEM bank sharing. A tile loaded at one word per clock during a
       2,000-cycle program meets about 64 of its 124 lookup cycles in the
       same bank, and a registered ``dem_ready`` cannot fall in the colliding
       cycle.
     - serious
     - Geometry reads first, a loader FIFO of at least four words,
       ``dem_ready`` registered from its fill level.
     - workload (a tile streamed during the geometry)
   * - R8
     - Two reads in one bank. The first pixel of a line at column 100.3
       needs words 24 and 25 of every bank, so the taps register after six
       cycles with F1 stalled, and again at every change of source row.
     - serious
     - The interpolator compares a copy of the window tags one pixel ahead
       and inserts an empty slot that carries the first read, so every
       coordinate takes exactly five cycles from F1.
     - tap-fetch latency assertion in every run, the fetch check (5 cycles
       for all 28,672 coordinates), edges (source columns running left)
   * - R9
     - Cell area. About 8,000 scan flops of 63.5 um2 take 0.51 mm2, and with
       24,000 other cells of about 10.5 um2 the cells take about 0.76 mm2,
       which gives about 47% over the L-shaped core at a 2,620 um first cut
       against the 46% target.
     - serious
     - A 2,680 um first cut, with the macros moving with the outline while
       the street, gaps and pin channel keep their sizes, and the outline
       reset after the first synthesis (2,840 um).
     - utilization check of the placed design (46.20%)
   * - M1
     - F4 margin. 10.0 - 0.30 - 7.76 - 0.34 leaves about 1.6 ns, and 64
       capture flops are 1,075 um wide against a 784 um pin edge.
     - minor
     - Capture flops in two rows along each bank's pin edge.
     - sign-off setup timing at the capture registers, whose SRAM read
       paths are in the clk group (worst +1.565 ns at the slow corner on
       revision 0x02, +1.564 ns on 1.4, ``capture_f4`` in the worst-path
       excerpt). The bank_to_tap group starts at the capture registers and
       holds F5, from the capture and window registers to the tap
       registers.
   * - M2
     - SRAM address hold of 0.85 ns at the slow corner.
     - minor
     - Hold buffering on the SRAM inputs.
     - sign-off hold timing at both corners (slack +0.092 ns at the fast
       corner)
   * - M3
     - Ready and acknowledge paths through logic miss a 4.5 to 5.0 ns budget
       after the clock insertion delay to the far arm.
     - minor
     - Ready and acknowledge outputs straight from flops at their pins.
     - sign-off port budgets
   * - M4
     - Output credits below 24 pixels cap the pixel rate.
     - minor
     - At least 24 credits.
     - workload and backpressure
   * - M5
     - A line interval measured with slow input mistakes an along-track
       scale above 1 for a slow block.
     - minor
     - line_cycles_max is the interval between output line starts with
       input offered as fast as it is accepted.
     - workload (line_cycles_max 2,056 over 257 lines)
   * - M6
     - Line tags and first lines wrap after 65,536 lines.
     - minor
     - Modular comparisons, and ``rst_n`` alone restarts line numbering.
     - reset_core (line numbering restarted by ``rst_n``), and the long
       run (Monoceros-GC testbench, section 5) across the wrap: record
       tags, a tile for line 0x0010 and a COMMIT for line 0x0008 after it,
       LINE_COUNT and SNAPSHOT_LINE in line order. The long run is part of
       ``make signoff`` and not of CI.
   * - M7
     - Large gains on a large error push the squared norm past the Q2.30
       range.
     - minor
     - Saturating products and a stated legal gain range. See S12.
     - attitude

3. Second review
================

The second review worked cases through the first specification. The current
specification settles each case as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A source window that moves back reads rows that the input has since
       overwritten.
     - serious
     - The window top never decreases (specification, section 8.2).
     - workload (drift back across a row) and edges
   * - V2
     - A two-line advance of the window with seven rows takes at least 2,556
       cycles.
     - serious
     - A six-row window leaves two lines for writing ahead (specification,
       section 8.2).
     - edges (two-row advances)
   * - V3
     - A star quaternion of opposite sign drives the filter away from the
       measurement.
     - serious
     - The error quaternion is negated when its scalar part is negative
       (specification, section 5.3).
     - attitude and workload (star records of both signs)
   * - V4
     - A core reset in mid-record loses the framing of the DEM and attitude
       ports.
     - serious
     - ``att_start`` and ``dem_start`` markers, and words discarded until
       the first marker (specification, sections 3.3 and 3.4).
     - reset_core, reset_reg and reset_both (sources cut mid-record and
       mid-tile by ``rst_n``), attitude and tiles (framing errors)
   * - V5
     - Writes after a pending commit tear the committed set.
     - serious
     - Configuration and COMMIT writes are ignored while a commit is pending,
       with a sticky flag (specification, section 4.3).
     - registers

4. Review of the specification
==============================

The findings below were found in the review of the specification. The
specification now settles each of them as listed, or states the outcome where
no fix was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Hold-off deadlock. Between lines the hold-off used the bottom of the
       last started line, so the input could reach at most that line's top + 2.
       A line whose top is 3 or more rows higher never started. After
       ``rst_n`` a uniform offset of +6 lines gives top(0) = 8 while only
       lines 0 to 7 could be written.
     - serious
     - The hold-off uses the bottom of the oldest line whose ray table is
       complete and whose reads are not all issued (specification, section
       8.2).
     - edges (a span of nine rows, a window held back, two-row advances)
   * - S2
     - Clamped rows against the bank rule. With a window of 99 to 104, a
       pixel at row 104 needs rows 105 and 106, clamped to 104. The fixed
       bank rule reads them from banks 1 and 2, whose slots may hold lines
       105 and 106 in mid-write.
     - serious
     - A clamped kernel row reads the bank of the row it is clamped to
       (specification, sections 8.2 and 8.3).
     - edges (rows clamped into the window)
   * - S3
     - Repeated acknowledge after ``rst_n`` alone. The core leaves reset
       while the request of an acknowledged access is still high at its
       synchronizer, executes it again and raises the acknowledge. The
       reg_clk side saw the acknowledge low during the reset, has finished,
       and can take the repeated acknowledge for the master's next access.
     - serious
     - An access in flight at ``rst_n`` completes exactly once. The reset
       lasts long enough for the reg_clk side to see it and request the
       access again. If the core had executed it, the reset clears its
       effect and the acknowledge follows, otherwise it is executed after
       the release on the reset state (specification, section 10.3).
     - reset_core (``rst_n`` in each of 48 core cycles after ``reg_req``
       rises during a write, a COMMIT and a read, then a read in the first
       cycle after a second reset)
   * - S4
     - COMMIT cut by ``rst_n`` runs on the reset state. The zero shadow set
       is left pending, so the configuration written after the reset is
       dropped until the commit line.
     - moderate
     - The outcome is stated. A COMMIT that the core had executed is
       cleared by the reset, and one that it had not is executed once after
       the release on the reset state. Software writes its configuration
       again and checks ``commit_pending`` before it repeats a COMMIT
       (specification, section 10.3).
     - reset_core (STATUS read after a COMMIT cut at each offset)
   * - S5
     - COMMIT repeated after ``reg_rst_n``. If the first copy ran and was
       applied before the repeat, the repeat applies again at the next
       snapshot and restarts the position from POS_X and POS_Y one line late.
     - moderate
     - The master repeats a write cut by ``reg_rst_n``, and reads
       ``commit_pending`` and APPLIED_LINE first when it was a COMMIT
       (specification, section 10.3).
     - reset_reg (a COMMIT cut by ``reg_rst_n`` in each of 48 core cycles
       after ``reg_req`` rises, STATUS and APPLIED_LINE read before the
       repeat, STATUS 0x1 after it), and the run of case k_commit_repeat
       (``make review-runs``): two COMMITs cut by ``reg_rst_n`` after the
       core had executed them, one with a reset of the minimum length and
       its snapshot after the release, one naming a passed line with its
       snapshot during a reset of 150 ``reg_clk`` cycles, each found applied
       at line 5 and 9 from STATUS and APPLIED_LINE and not repeated, every
       word and the final registers compared. The case needs its own bench
       around the testbench and is not part of the sign-off bench.
   * - S6
     - Order within one cycle. A header tagged j accepted in the cycle of the
       snapshot of line j is not late by the rule of section 5.5, yet that
       snapshot did not include it. COMMIT and configuration writes in a
       snapshot cycle have no stated order.
     - moderate
     - The snapshot acts first, and a write, COMMIT or header accepted in
       its cycle is treated as arriving after it (specification, section
       2.2).
     - registers (a star header accepted in the cycle of a snapshot, every
       word and the late count compared, and COMMITs and LOOK_X0 writes swept
       across a snapshot one clk cycle at a time). The run first failed: a
       LOOK_X0 write or a COMMIT in the cycle of the snapshot that applies
       the pending commit was dropped. The register file was fixed at the
       cause, and the run passes.
   * - S7
     - Late tile header. A tile whose header is accepted after the snapshot
       of its first line is used from the next line without any count.
     - moderate
     - Such a tile becomes active at the next snapshot, and no count is kept
       (specification, section 7.2).
     - tiles (a tile for line 9 whose header is accepted after the snapshot
       of line 9 and which is loaded before the next one, used from line 10
       with WAIT_COUNT unchanged), and l_tile_loading (``make
       review-runs``): a tile for line 9 whose header is accepted after the
       snapshot of line 9 and whose load is held until line 9 is output,
       with SNAPSHOT_LINE read as 9 and WAIT_COUNT bits 15:0 as 2 during the
       load, used from line 10 with one wait counted, every word compared.
   * - S8
     - Pixel framing never realigns. An input line of 511 words shifts every
       later line by one word until ``rst_n``, with two framing errors per
       line.
     - moderate
     - None, because every framing error is counted in FRAMING and ``rst_n``
       realigns the line store (specification, section 3.2).
     - edges (two pixel framing errors), reset_core, reset_reg and
       reset_both (input resumed mid-line after ``rst_n``)
   * - S9
     - Least and greatest row at the wrap. At line 65535 with offsets of +32
       and -32 the values are 0 and 65534, and numeric order gives a
       different top from modular order.
     - minor
     - ``lo`` and ``hi`` are formed from the least and greatest line offset
       of the rays (specification, section 8.2).
     - long run (Monoceros-GC testbench, section 5): edge rays at -32 and
       +32 at line 65,535, every word compared. It is part of ``make
       signoff`` and not of CI.
   * - S10
     - Strict order undefined. Only "precedes or equals" is defined, and a
       non-strict reading of the hold-off lets line B + 8 overwrite row B.
     - minor
     - "Precedes" is defined as precedes or equals and not equal
       (specification, section 2.2).
     - workload (input offered as fast as accepted, held by the hold-off)
   * - S11
     - Reciprocal range. A vertical component of 1.5 gives a reciprocal of 0
       and one of 1.9 gives -4.0, since only the lower clamp exists.
     - minor
     - Legal look vectors have a norm of 1.0 or less, within the range of
       the reciprocal seed (specification, section 6.2).
     - edges (look clamps on the upper rays)
   * - S12
     - Norm range. With q = (1, 0, 0, 0), m = (0, 1, 0, 0) and GAIN_ATT = 1.0,
       n reaches 2^31 and saturates, against the stated bound.
     - minor
     - Gains from 0 to 1.0 keep ``n`` in range, and ``n`` saturates only at
       a gain of exactly 1.0 on an error of 90 degrees (specification,
       section 5.4).
     - attitude (GAIN_ATT 0.5). The saturating case is not covered.
   * - S13
     - Clamp count filled by the edges. With zero offsets, pixels 0, 2046 and
       2047 clamp a column in every line, so CLAMP_COUNT saturates after
       21,845 lines. Counts and ``write_dropped`` clear only by ``rst_n``.
     - minor
     - None, because the specification, section 4.1, notes the edge clamps
       and states that the counts saturate and clear by ``rst_n`` only.
     - CLAMP_COUNT compared at the end of every run. Saturation is not
       covered.
   * - S14
     - Reset values left open. ATT_W may read 0 or 2^30 before the first
       snapshot, APPLIED_LINE 0 is also a real line, and LINE_COUNT may
       saturate or wrap.
     - minor
     - Every register is 0 after ``rst_n`` (ATT_W to ATT_Z until the first
       snapshot) except ID and SNAPSHOT_LINE, and the LINE_COUNT fields wrap
       modulo 2^16 (specification, section 4.1).
     - registers (every address after reset, but ATT_W to ATT_Z, which are
       not compared before the first snapshot). The wrap is not covered.
   * - S15
     - Line bank priority unstated. A write that takes a bank in the cycle a
       tap read needs it makes that fetch six cycles.
     - minor
     - Tap reads have priority, and writes wait in an input FIFO of at least
       four words (specification, section 8.2).
     - tap-fetch latency assertion in every run, and the fetch check
   * - S16
     - Line length not bounded. Every bank row change and column jump costs
       a cycle, and column offsets of rays 384 pixels apart make every pixel
       of a segment a jump.
     - minor
     - A line completes within 2,500 cycles when adjacent rays' column
       offsets differ by less than 64 pixels, the source row changes at fewer
       than 100 pixels of the line, and the window advances by at most two
       rows from the line before (specification, section 8.3).
     - workload (longest line 2,056 cycles), and the cycles of every line
       checked against the model in runs without output gaps

5. Review of the memory self-test
=================================

The plan of the memory self-test was reviewed before its design work against
the requirements, the plan and the released specification, interface, SRAM
wrapper and the kit's SRAM model, by working concrete cases through it. The
specification, section 11, settles each finding as listed, or states the
outcome where no fix was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Start and pixel word in one cycle. ``pix_in_ready`` is high after
       ``rst_n``, no word has moved, and a start executes in cycle N while a
       word with ``pix_in_sol`` moves. The start is accepted, the word is
       written to bank 0 word 0 before A_BIST_EN rises, and the test
       overwrites it. A DEM header can move in N in the same way.
     - serious
     - The start is judged over two cycles, and both ready outputs, which
       come from flops, fall after the first. A word that moves in the
       start's own cycle is seen in the second and refuses the start
       (specification, section 11.3).
     - testbench runs backpressure and tiles (a start swept across the
       cycle that moves a pixel word, and a DEM word, until each outcome is
       met, with the data compared bit-exact afterwards)
   * - B2
     - Start while a source streams. Software pulses ``rst_n`` and starts
       while the focal plane keeps sending. Words are accepted from the
       first cycle after the reset, also those discarded before
       ``pix_in_sol``, so every start is refused.
     - serious
     - The procedure stops the pixel and DEM sources before ``rst_n`` and
       restarts them after the test. A source that keeps sending gets the
       start refused, never a corrupted store (specification, section 11.6).
     - testbench runs edges and tiles (a refused start after the first
       pixel word and after the first DEM header), resets (after discarded
       words) and registers (in traffic), with MBIST_STATUS read back
   * - B3
     - A_BIST_EN left high. The collar flop that drives A_BIST_EN of line
       bank 2 powers up at 1, or ``rst_n`` cuts a test. The collar is clocked
       only during a test, so the flop keeps its value, and the bank ignores
       every line store write and tap read on its functional port.
     - serious
     - ``rst_n`` clears the collars' A_BIST_EN and A_BIST_MEN flops
       asynchronously, the one exception to the idle-cycle rule. Both stay
       on the free-running clock, and the test clock gate stays open through
       the collars' last idle cycle (specification, sections 11.1 and 11.5).
     - testbench runs reset_core and reset_both (``rst_n`` in mid-test,
       followed by traffic compared bit-exact), and the four-state start runs
       (``make xcheck-rtl``, ``make xcheck-netlist``), in which every
       A_BIST_EN and A_BIST_MEN is known and low after ``rst_n`` from an
       unknown start
   * - B4
     - Start bookkeeping behind the test clock gate. After ``rst_n`` one
       pixel word moves, then software writes the key. The gate is closed,
       so ``refused`` gets no clock edge, MBIST_STATUS reads 0 and a poll for
       ``done`` or ``refused`` waits forever. A word-seen flag behind the same
       gate misses the word, and a later start destroys stored lines.
     - serious
     - ``refused``, ``done``, the word-seen flags and the BIST enables stay
       on the free-running clock with hold multiplexers. Only the sequencer,
       the failure record and the collars' data registers are gated.
     - testbench runs edges, tiles and registers (the refused starts, which
       read ``refused`` set and ``done`` clear)
   * - B5
     - A_BIST_BM polarity. A_BIST_BM enables the write of a bit when 1, so
       the wrapper's tie to 0 blocks every BIST write.
     - minor
     - The mask is all ones except in element 12, where it is
       0xAAAA_AAAA_AAAA_AAAA (specification, section 11.2).
     - fault bench (``make mbist-faults``: the fault-free case, and mask
       faults in a line bank and a DEM bank expected in element 12), and the
       SRAM pin check (``make sram-pins``)
   * - B6
     - Checkerboard and column multiplexing. With two-to-one column
       multiplexing, a background of (i + a) mod 2 can give every row the
       same pattern.
     - minor
     - Bit i of word a is (i + a[0] + a[1]) mod 2 in the checkerboard pass
       (specification, section 11.2).
     - fault bench (``make mbist-faults``), case cf_word_dem0: a coupling
       between two neighbouring bits of one word, which the solid pass
       cannot see, expected in element 8. The fault model has no row and
       column layout, so no run shows the effect of address bit 1.
   * - B7
     - Functional pins not reached. The macro's own multiplexer selects the
       BIST pins, so neither the self-test nor scan reaches A_MEN, A_WEN,
       A_REN, A_ADDR and A_DIN or their wires from the last scan flop.
     - minor
     - None, because the functional pins keep their drive with no
       multiplexer added, so that the address and read cycles and the
       ``bank_to_tap`` paths are unchanged. The specification (section
       11.7) and the integration notes (section 9.4) state the gap.
     - Not covered at test. Functional traffic through the ports exercises
       the pins, as the workload run does in simulation.
   * - B8
     - Start and reset. A start cut by ``rst_n`` is executed after the
       release. A start repeated after ``reg_rst_n`` may meet the running
       test of its first copy.
     - minor
     - A start cut by ``rst_n`` is executed once, either before the reset,
       which stops the test and clears MBIST_STATUS and MBIST_FAIL, or after
       the release, where it is judged on the reset state (specification,
       section 11.5). One cut by ``reg_rst_n`` may have run, so
       software reads MBIST_STATUS before it repeats it, and a repeat that
       meets the running test is refused and leaves it as it is
       (specification, section 11.5).
     - testbench runs reset_core (a start during ``rst_n``, ``rst_n`` in
       mid-test, a start in the first cycle after it), reset_reg (a start
       cut by ``reg_rst_n`` at 25 offsets, ``reg_rst_n`` in mid-test) and
       reset_both
   * - B9
     - Second clock pin. A_BIST_CLK on the ``clk`` net adds a clock pin to
       every macro. A tree that buffers each clock pin on its own can give
       the two pins of a bank different advances, and two buffers one name.
     - minor
     - Both clock pins of a bank hang on one buffer, named by its bank, and
       keep the SRAM clock advance (floorplan description, section 8).
     - the clock tree script (``flow/cts.tcl``, one buffer per bank for both
       clock pins), and the SRAM pin check (``make sram-pins``)

6. Review of the ECO readiness
==============================

The plan of the spare cells and the revision field of release 1.4 was
reviewed before its design work against the requirements, the plan, the
released 1.3 design and the layout tool's own notes, by working concrete
cases through it. The floorplan description (section 9) and the
specification (section 4.4) settle each finding as listed. The findings are
covered by the runs of the release 1.4 build (Runs 23).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Held spare flops. Spare flops placed and held (dont_touch) after
       global placement make the scan stitch fail when it connects a flop's
       scan input, and the scan-enable tree and the clock trunk fail when
       they reconnect its pins. Inserted after the clock tree instead, the
       flops join no chain and load leaves that are already at the fanout
       limit of 8.
     - serious
     - Spare gates and ties are held as soon as they are placed. Spare
       flops are created with them but stay free until the scan stitch, the
       scan-enable tree, the clock tree and the capture mode's repairs have
       connected them, and are held at the end of that stage (floorplan
       description, section 9.3).
     - spare check on the routed layout (``make spare-check``: every spare
       flop in a chain, on its domain's free-running tree and reset, master
       and place unchanged since placement), the scan shift simulation
       through all chains (``make scan-sim``) and the chain target
       (``make targets``)
   * - E2
     - Tie repair and the revision field. The tie repair at the start of
       placement gives every tie load its own new cell and removes each tie
       that is not held, and later repairs merge ties. The eight ties of
       revision 0x01 are replaced by cells named after the read multiplexer's
       gates, and bits 1 to 7 can end on one tie, so a later change of one
       bit must split a net.
     - serious
     - The 16 revision cells and their nets are held in synthesis and from
       the floorplan stage on, ahead of the tie repair, and are fixed in one
       block beside the read multiplexer. Spare gates and their ties are
       created after the tie repair.
     - spare check on the routed layout (each bit from its own named tie
       cell on its own net, the opposite cell present and unconnected), and
       testbench runs registers and reset_reg, which read ID
   * - E3
     - Rerouting a metal-only change. The router also reroutes neighbouring
       wires and legs of the clock trunk, whatever their wire type or hold.
       With 1.3's skew of 0.255 ns against the own bound of 0.30 ns and hold
       at +0.103 ns, one moved trunk leg can fail both, and a metal-only
       change cannot add delay cells.
     - serious
     - A metal-only change routes only its changed nets, with every other
       net held as special wiring from the 1.4 DEF, splices their wires in,
       and checks clock skew and hold again (integration notes, section 10).
     - Not covered in this release, which makes no such change. The later
       change's own sign-off run, with its base layers frozen, its clock
       skew check and its hold figures, covers it.
   * - E4
     - Spare flop power. About 200 spare flops on the free-running clock
       take about 2.1 uW each in the cell, and their clock pins and leaves
       add more, so the workload's power rises by 0.5 to 0.7 mW, not by
       0.2 to 0.4 mW.
     - minor
     - Measured, a spare flop costs about 9 uW with its share of the
       clock tree, so two flops in each of 143 groups raised the power by
       2.52 mW. The grid groups carry one flop in a checkerboard and the
       groups beside the control units two, 78 in all, with a flop radius
       of 240 um (floorplan description, section 9.1).
     - sign-off power of the release build against 1.3's 46.36 mW, and its
       record (Runs 23)
   * - E5
     - Ties and utilization. A group's 28 tied inputs need 4 ties at the
       fanout limit of 8, so a group is about 20 cells and 280 um2, about
       0.5 points of utilization. Inserted before the tie repair, every pin
       would get its own tie and the band's edge would be reached.
     - minor
     - Four ties a group, each with at most 8 loads, created after the tie
       repair. A group is 20 cells and 286.7 um2 (floorplan description,
       section 9.1).
     - spare check (inventory, ties only on their own group's inputs) and
       the utilization check (``make utilization``)
   * - E6
     - ID value. ID reads 0x4D47_4301 in releases 1.3 and 1.4, so its low
       byte can only be the revision of the 1.4 base.
     - minor
     - ID[7:0] is the metal revision of the 1.4 base layers, 0x01, and each
       metal-only change increments it (specification, section 4.4).
     - testbench runs registers and reset_reg, which read ID, and the
       revision item of the spare check
   * - E7
     - Antenna diodes. A rerouted spare input can collect more metal than
       the antenna ratio allows before its driver joins, and a metal-only
       change cannot add a diode.
     - minor
     - Each group carries two unconnected sg13g2_antennanp.
     - spare check (inventory, diodes open, and the distance of every
       functional cell to the nearest diode)
   * - E8
     - Port strip radius. The 150 um deep port strips keep groups about
       176 um from the port registers near the west edge.
     - minor
     - Groups stand inside the port strips, 100 um from the edge and behind
       the register rows, so one radius of 150 um holds everywhere
       (floorplan description, section 9.2).
     - spare check (distance, with the band along the outline's pin edges
       reported on its own)

7. Review of the metal-only ECO
===============================

The plan of release 1.4.1, metal revision 0x02, was reviewed before its
design work against the requirements, the plan, the released 1.4 design and
the sign-off command's notes on the frozen table, by working concrete cases
through it. The review found no fault in the reset values (PERIOD and the
fifth bit of the line count reset to 0, the only value that a spare flop
gives), in the marks at PERIOD 0 (the count at word 0 of line ``k`` is ``k
mod 16`` in its low four bits), in the address 0x40, or in the timing, hold
and power budgets of the change. The specification (section 12), the
interface description (section 9.6) and the integration notes (section 12)
settle each finding as listed. The covering runs were made on the revision
0x02 layout and are named in the last column with their outcome (run record
24).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Frozen layers. The ECO's sign-off configuration lists Metal1 to
       Metal5 and their vias as frozen layers. The new wire from the flop of
       PERIOD bit 0 to its buffer on Metal2 and Metal3 is then a new wire on
       a frozen layer, and the frozen check fails on every rerouted net of
       every run.
     - serious
     - The frozen layers are those that must stay unchanged, TopMetal1 and
       TopVia1. Metal1 to Metal5 are left out, and the goal on rerouted nets
       bounds how much signal metal changes.
     - the ECO's sign-off run with its frozen check (ports, base layers,
       pins, pin order, outline, TopMetal1 and TopVia1 unchanged), and the
       ECO's release run. Passed.
   * - C2
     - Held cells refuse the edits. The ECO stage's first edit takes the
       select input of a spare MUX2 off its tie net, but the cell and the net
       have been held since release 1.4, so the layout tool refuses the edit
       and the stage stops. Lifting every hold instead lets the script touch
       spares that it does not use, and the revision step must change the
       held cells of pairs 0 and 1 and the nets of bits 0 and 1.
     - serious
     - The ECO stage lifts the hold on exactly the cells and nets that it
       changes (the used spares, the tie nets that they leave, revision pairs
       0 and 1 and their nets), makes the edits and holds them again. A check
       compares the changed cells and nets with that list.
     - the ECO stage's own list check (53 cells and 87 nets changed, each
       lifted hold among them), and the frozen check of the ECO's sign-off
       run. Passed.
   * - C3
     - PERIOD change not checkable bit-exact. PERIOD changes from 0 to 1
       during line 40. Line 40 is marked only if the write's access comes
       before its word 0 enters the output buffer, which the pins do not
       show, and with ``pix_out_ready`` low that can follow the line's start
       at the port by up to five words. In sustained traffic
       ``line_active`` is low for 2 to 7 cycles between lines, and a STATUS
       read followed by a write is about 25 cycles from access to access, so
       the new period starts at line k + 1 or k + 2 by a one-cycle race. The
       model has no cycle timing and the bench compares ``pix_out_block``
       exactly.
     - serious
     - A BLOCK_LINES write is accepted only while no output line is active,
       and then applies exactly from the next line to start. A write while a
       line is active is acknowledged, changes nothing and sets
       ``write_dropped``. Software changes the period with the pixel source
       stopped (specification, sections 12.4 and 12.6).
     - the bench's PERIOD cases: a change with the source stopped, compared
       bit-exact against the model, and a write while a line is active,
       dropped with ``write_dropped`` set (runs ``registers``, ``edges``
       and ``tiles``). Passed in all 12 runs.
   * - C4
     - Spare cells for PERIOD. The register side of PERIOD needs about 17
       cells (two hold multiplexers, two buffers for the two nets of about
       1.4 mm to the pixel output, two read-multiplexer inputs, the decode of
       0x40 with the write strobe), while a group holds a single MUX2 and a
       single BUF4, and only the group beside the register file was named.
     - serious
     - The ECO stage counts the cells of each kind that the patched logic
       needs against named groups before any edit. It draws on the group
       beside the register file, the group beside ``mbist_ctrl`` and the
       nearest grid groups, with one MUX2 and one BUF4 for each PERIOD bit.
     - the ECO stage's cell count (40 cells from 9 groups, MUX2 and BUF4 of
       PERIOD from groups 026 and 040), and the spare check's report of the
       used spares. Passed.
   * - C5
     - Spare check against a correct change. On a correct 1.4.1 layout the
       used spares drive functional nets and bits 0 and 1 of the revision
       field come from the other cells of their pairs, so the 1.4 spare check
       fails.
     - minor
     - The spare check gains a mode that takes the list of used spares.
       Unused spares stay held to the 1.4 rules.
     - the spare check in that mode on the revision 0x02 layout. Passed;
       it also reports the cells that lost an unused spare within their
       radius (1,319 of 62,178).
   * - C6
     - No carry net. The 4-bit line count of release 1.4 has no carry-out
       net to drive the fifth bit.
     - minor
     - The fifth bit toggles on the enabled carry (increment enable and bits
       3:0 all ones), never on an ungated carry.
     - equivalence of the ECO netlist with the patched RTL, and the bench's
       PERIOD cases at 32 lines. Passed.
   * - C7
     - Mutants against cases outside the bench. Mutants are drawn against
       the bench's runs only. PERIOD cases played outside them leave every
       mutant in the new logic alive, with a margin of one survivor (27 of 30
       against 26).
     - minor
     - The PERIOD cases are played inside the bench's runs, which stay at
       most 12.
     - the mutant check of the ECO's sign-off run (28 of 30, 19 of 20, no
       survivor in the new logic). Passed.
   * - C8
     - Counting rerouted nets. The goal on rerouted nets is counted by net
       name over all layers, including tie nets that lose pins, the scan nets
       of the used flops and the revision nets, and a cap counted otherwise
       fails a correct change.
     - minor
     - The goal's cap is the changed-net count, counted the same way.
     - the goal on rerouted nets in the ECO's sign-off run (86 of at most
       86). Passed.
   * - C9
     - Reference figures. Skew and hold of the change compared with release
       1.3's figures (0.255 ns, +0.103 ns) measure against the wrong base.
       Release 1.4's are 0.242 ns of skew at the slow corner and 0.129 ns at
       the fast corner, with hold at +0.090 ns, and its worst hold path runs
       from a spare flop's output to the next scan input, the kind of net
       that the change touches.
     - minor
     - Clock skew and hold of revision 0x02 are checked against release
       1.4's figures, and the paths from used spare flops to the next scan
       input are reported by name.
     - the clock skew check (0.251 ns slow, 0.129 ns fast) and the hold
       report of the used spare flops (+0.207 ns at worst) of the ECO's
       layout. Passed.
