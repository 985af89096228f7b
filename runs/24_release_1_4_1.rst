.. ===========================================================================
.. 24_release_1_4_1.rst -- metal revision 0x02 and release 1.4.1
.. ===========================================================================

==================================================
Runs 24: metal-only ECO and release 1.4.1
==================================================

Release 1.4.1 is metal revision 0x02 of the 1.4 base layers, the first
change of the metal layers alone. It adds BLOCK_LINES (0x40), whose field
PERIOD marks every 16th, 8th or 32nd output line with ``pix_out_block``
(specification, section 12), and moves ID[7:0] to 0x02. The 1.4 RTL,
scripts, testbench and cases stay as they are and still build the 1.4
database; the change is a set of patches in ``eco/`` and a flow stage that
maps it onto the routed 1.4 database with spare cells alone. This record
covers the reference synthesis, the mapping, the route of the changed nets,
the faults found on the way, the checks of the new layout, the release
built from an empty build folder, and the extra DRC rules on its GDS.
Figures marked *working build* come from the build folder of the working
checkout; the release figures (section 6) come from the clean build, whose
ECO layout is byte-identical to the working build's.

1. Patches and reference synthesis
==================================

``make eco-src`` copies ``rtl``, ``model``, ``tb`` and ``tests/cases`` into
``build/eco/src`` and applies ``eco/rtl.patch``, ``eco/model.patch``,
``eco/tb.patch`` and ``eco/cases.patch`` in that order. ``eco/design.json``
points the ECO's sign-off configuration at the patched copy. The patched
testbench reads its cases from the copy and expects ID 0x4D47_4302; its
PERIOD cases stand inside the 12 runs of the locked bench (testbench
README, section 2.3), so that the mutants drawn in the new logic meet them.

The patched RTL was synthesized once for reference (``make eco-synth``). The
table compares it with the 1.4 synthesis of the same script.

======================================== ============ ============
Figure                                   1.4          revision 0x02
======================================== ============ ============
registers                                10,198       10,201
cells (flat)                             50,192       49,865
cells of ``reg_file`` (by unit)          3,174        3,175
cells of ``pix_out`` (by unit)           913          918
======================================== ============ ============

The three new registers are PERIOD[1:0] and the fifth bit of the line
count. The gate count of the change is below the synthesis' own variation:
the flat netlist has 327 cells fewer, and units that the patch does not
touch move by up to 109 cells between the two runs of ``make
eco-synth-units``. The mapping below builds the change from 37 gates and 3
flops.

2. Mapping onto spares
======================

``flow/eco_metal.tcl`` reads the routed 1.4 database and finds every
functional net that the change taps by its structure: the held address and
write data registers, the write strobe as the AND of ``hold_write`` with the
access term, the line state term beside ``coord_valid`` in the STATUS read
multiplexer, the read-value nets at ``read_hold[1:0]``, the set term of
``write_dropped``, the line count, its carry into bit 3 (the other input of
the XNOR2 at ``line_index[3]``), and the first-word term and the six loads
of the 1.4 block mark. Each query checks the cell types it walks through
and stops the stage if one differs. The write data bits fan out over the
register file through buffers, so the hold multiplexers take the copy whose
pins lie nearest.

Every gate has an anchor (the address registers, the write-dropped
register, the read holding registers or the line count) and takes the
nearest unused spare of its kind within 400 um; a spare flop must sit on
the free-running ``clk`` tree and the core reset. The cells are counted by
kind against their groups before any edit (``build/eco/spare_count.txt``).

====== ====== =====================================================
Kind   Needed Groups
====== ====== =====================================================
NAND2  7      g004 2, g142 1, g026 2, g086 2
NOR2   10     g004 2, g142 2, g003 1, g026 1, g086 2, g072 2
INV2   7      g004 2, g026 2, g027 1, g086 2
A21OI  3      g026, g027, g086
O21AI  2      g026, g086
XNOR2  2      g086, g072
MUX2   2      g026, g040
BUF4   4      g004, g142, g026, g040
flop   3      g026, g039, g086
====== ====== =====================================================

The used spares and their functions are listed below (group 142 is the one
on ``reg_clk``, whose gates serve the ``clk`` side here; its flops are left
alone).

========= ======================== ============ ===============================================
Group     Cell                     Function     Logic
========= ======================== ============ ===============================================
g004      spare_g004_nor2_0        zero01       address bits 0 and 1 low
g004      spare_g004_nor2_1        zero23       address bits 2 and 3 low
g004      spare_g004_nand2_0       low_any      any of address bits 0 to 3 high
g142      spare_g142_nor2_0        zero45       address bits 4 and 5 low
g142      spare_g142_nor2_1        zero7_low    bit 7 and bits 0 to 3 low
g004      spare_g004_nand2_1       select_n     not (bits 0 to 5 and 7 low)
g004      spare_g004_inv_0         address6_n   address bit 6 inverted
g003      spare_g003_nor2_1        select       address 0x40
g004      spare_g004_buf_0         select_far   address 0x40 to the read multiplexer
g142      spare_g142_nand2_0       write_n      write strobe at 0x40, inverted
g004      spare_g004_inv_1         write        write strobe at 0x40
g142      spare_g142_buf_0         write_far    write strobe to the register file
g026      spare_g026_nor2_0        idle         line_active low
g026      spare_g026_nand2_0       accept_n     write accepted, inverted
g026      spare_g026_o21ai_0       dropped_n    write while a line is active, inverted
g026      spare_g026_inv_0         held_n       1.4 set term of write_dropped, inverted
g026      spare_g026_nand2_1       dropped_new  new set term of write_dropped
g026      spare_g026_mux2_0        period_d0    PERIOD[0] hold multiplexer
g040      spare_g040_mux2_0        period_d1    PERIOD[1] hold multiplexer
g026      spare_g026_flop_0        period0      PERIOD[0]
g039      spare_g039_flop_0        period1      PERIOD[1]
g026      spare_g026_buf_0         period_far0  PERIOD[0] to the pixel output
g040      spare_g040_buf_0         period_far1  PERIOD[1] to the pixel output
g026      spare_g026_a21oi_0       read0_n      read data bit 0 with BLOCK_LINES, inverted
g026      spare_g026_inv_1         read0        read data bit 0 to ``read_hold[0]``
g027      spare_g027_a21oi_0       read1_n      read data bit 1 with BLOCK_LINES, inverted
g027      spare_g027_inv_0         read1        read data bit 1 to ``read_hold[1]``
g086      spare_g086_xnor2_0       equal        PERIOD bits equal (period 16)
g086      spare_g086_nor2_1        period8      PERIOD 1
g086      spare_g086_nor2_0        period32     PERIOD 2
g086      spare_g086_a21oi_0       upper_zero   line bit 3 low, and bit 4 too at PERIOD 2
g072      spare_g072_nor2_1        low_zero     line bits 0 and 1 low
g086      spare_g086_nand2_1       first_n      first word with bits 0 and 1 low, inverted
g072      spare_g072_nor2_0        first_low    first word with bits 0 to 2 low
g086      spare_g086_o21ai_0       mark_n       block mark, inverted
g086      spare_g086_inv_1         mark         block mark to the six buffer words
g086      spare_g086_inv_0         carry3       carry into line bit 3
g086      spare_g086_nand2_0       carry_out_n  enabled carry out of the 4-bit count, inverted
g072      spare_g072_xnor2_0       line4_d      fifth line bit toggles on the carry
g086      spare_g086_flop_0        line4        fifth line bit
========= ======================== ============ ===============================================

The held spare cells, their tie nets and the revision cells refuse edits
(ODB-0369, ODB-0370), so the stage lifts the hold on exactly the objects
that it changes (the used spares, the tie nets that they leave, the used
flops' output nets, revision pairs 0 and 1 with their nets) and sets it
again afterwards, with the new nets held too. It then compares every pin's
net before and after the edit: the changed cells must be the used spares,
the six buffer words, ``write_dropped``, ``read_hold[1:0]`` and the four
revision cells, every lifted object must be among the changed ones, and
every changed net must have one driver. The revision pairs swap nets, so
that ``u_opposite_0`` (tie low) and ``u_opposite_1`` (tie high) drive
``level[0]`` and ``level[1]`` and the two drive cells keep the open nets
that their partners had. 53 cells and 87 nets changed (``changed_cells.txt``
and ``changed_nets.txt`` of the stage; 37 nets are new).

3. Route of the changed nets
============================

``flow/eco_route.tcl`` reads the edited DEF in a scratch session, turns
every other routed net into special wiring shape by shape (63,336 nets,
1,113,499 shapes, 71,827 of them the router's patches), and routes the
changed nets alone, first globally and then in detail. Their wires are then
spliced into the edited DEF (``flow/eco_splice.py``), which checks that the
via definitions and each net's pins are the same in both files. The router
reported no marker in the scratch session, and ``scripts/eco_route_check.py``
fails the stage if a marker ever names a changed net.

The revision cell ``u_opposite_0`` had never been routed, and a Metal2 wire
of ``shadow[17][8]`` covers its output pin, so the first route stopped with
DRT-0073. The stage lists such a pin, frees the nets whose Metal1, Via1 or
Metal2 shapes cover it, and routes again; one round freed that one net. The
change therefore reroutes 88 nets: 85 of the edit, the freed net and the
two open nets of the revision pairs, which have no wire before or after.
Counted as sign-off counts them, 86 nets are rerouted, and the ECO
configuration caps ``nets_rerouted`` at 86. The global route of the changed nets
found 330 gcell edges short of tracks in its first pass, with the held
wiring taking most of every gcell, and none at its end. The router reports
21,339 um of wire for the changed nets (1,232 um Metal2, 6,047 um Metal3, 7,260 um
Metal4, 6,799 um Metal5, none on Metal1).
``runs/monoceros_gc_0x02_eco.png`` draws the used spares and these wires
over the layout, and ``runs/monoceros_gc_0x02_routed.png`` the routed
layout of revision 0x02 (``make eco-picture``). The lists of the used
spares, the cell count by kind and the changed nets of the release build
are kept in ``runs/release_1.4.1``, the mask comparison's report in
``runs/signoff/run11_mask_compare.txt`` and the worst paths of every mode
and corner, with the used spare flops' paths, in
``runs/signoff/worst_paths_0x02.txt``.

4. Faults on the way
====================

Each fault below was found on a routed layout of the working build, and the
fix went into the next run.

- **Output named after an input.** The first mapping named a gate's output
  ``address7``, the name of the held address bit 7, so a NOR2 drove the
  register's own net. Setup failed by 1.363 ns at the slow corner in every
  mode, 20 endpoints, on paths from ``hold_address[1]`` through the NOR2
  (slew 3.5 ns) to ``read_hold[13]``. The outputs were renamed, and the
  stage now stops on an output that would drive an existing net and on any
  changed net with other than one driver.
- **A far copy of the write data.** Taking PERIOD's data from
  ``hold_wdata[1:0]`` at the south edge stretched those nets from 616 and
  365 um to 1,609 and 1,279 um; ``hold_wdata[1]`` then drove 0.31 pF
  against its limit of 0.30 pF at the slow corner. The hold multiplexers now
  take the nearest buffered copy (``net9541`` and ``net25000``, 1,026 and
  617 um), and no electrical limit is broken.
- **Cells without a net.** With the revision drive cells left unconnected,
  sign-off's frozen check counted them as removed (``cells_removed`` 2).
  The pairs now swap nets (section 2), and no cell is added, removed or
  moved.
- **Patches missing from the held wiring.** The path iterator of the
  database leaves out the router's patches, so the first scratch session
  held 71,827 shapes too few. The router reported 71,244 markers among the
  held pieces and none on the changed nets, but sign-off's routing check
  found 2 shorts (``eco_dropped_new`` to a ``clk`` leaf net on Metal3) and 5
  spacing violations between new and held wires. The patches are now read
  with the wire decoder; the scratch session reports no marker and the
  routing check passes.

5. Checks of the ECO layout
===========================

The own checks of the new layout run in ``make eco-own-checks``, inside
``make signoff``. Their results on the working build are below; the clean
build of section 6 gave the same.

====================================== ==================================================================
Check                                  Result (working build)
====================================== ==================================================================
mask comparison (``mask-compare``)     PASS: no frozen layer differs; Via1 to Via4 and Metal2 to Metal5
                                       changed (integration notes, section 12.2), 230 s
mask comparison, fault                 FAIL as required on a copy with one NAND2 moved by 3 um (7 base
                                       layers)
spare check with used spares           PASS: 40 used spares on functional nets, every unused spare held
                                       to the 1.4 rules, revision 0x02 from the opposite cells of bits 0
                                       and 1; 1,319 of 62,178 cells have lost an unused spare of some kind
                                       within their radius (reported, section 6)
equivalence (``eco-equiv``)            EQUIVALENT, registers free, 62 s
scan shift simulation                  SCAN PASS: 8 chains, with the three used flops in place
four-state reset check                 XCHECK PASS
clock skew, own bound 0.30 ns          0.251 ns slow, 0.129 ns fast (1.4: 0.242, 0.129)
hand-off SDC check                     PASS in every mode at both corners
views against release 1.0              VIEWS PASS: 336 pins, 334 pin-order rows equal
used flops to the next scan input      hold +0.207 (period0), +0.324 (period1), +0.213 ns (line4) at
                                       the fast corner; 1.4's worst hold path (``spare_g047_flop_0`` to
                                       ``tap_reg[209]/SCD``, +0.090 ns) is untouched
base GDS checksum                      PASS: ``764794e7...``, the release 1.4 GDS
====================================== ==================================================================

The slow-corner skew rose by 9 ps because new wires run beside a ``clk``
leaf net in the register file and add coupling to it; the tree itself is
unchanged. Setup in ``shift`` and ``capture`` fell from +2.025 to +1.78 ns
at the slow corner: the worst path there runs from ``hold_address[6]`` to
``read_hold[13]`` under the 10 ns bound between the clocks, and the
rerouted address net and its new load slow its first stage.

6. Release 1.4.1
================

The release was built in a clean clone of commit 23d2676 with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the 1.4 base,
ran its own checks, built revision 0x02 on it, ran the ECO's own checks and
then both sign-off configurations, in 118 minutes. The release runs of both
configurations followed on that build. The lines below are from the
excerpt (``runs/signoff/run11_release_excerpt.txt``), which also gives the
sizes and checksums of both GDS and of the ECO's netlists and SPEF.

The verdicts of ``make signoff`` were::

    SIGNOFF PASS monoceros_gc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL monoceros_gc_eco (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

The ECO configuration failed ``rebuilt`` alone: the views committed in
``views/revision_02`` came from the ECO layout before the router's patches
were held (section 4), and 8 of the 9 differed from the views of the clean
build. Those views were committed (4448cdb), and the release runs were made
from that checkout on the same build. The first ECO release run, started
beside the base's release run with 6 jobs each and the extra DRC rules
running, was killed by the kernel for lack of memory after 19 minutes (its
process held 12.6 GB); it was run again alone with 8 jobs. The verdicts of
the release runs were::

    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS monoceros_gc_eco: 32 passed; not applicable: levels, faults

The base kept its release GDS, ``764794e7...``, and the ECO's GDS was the
working build's (``5a2dbf04...``), so the flow built the same layout twice.
The SPEF of both revisions now carry a fixed date, so their checksums can be
reproduced too.

The table compares revision 0x02 with release 1.4 (release builds).

======================================== ================ ================
Figure                                   Release 1.4      Release 1.4.1
======================================== ================ ================
cells placed and routed                  64,790           64,790
spare cells in use                       0                40
nets rerouted against 1.4                --               86
setup slack, slow, func                  +1.188 ns        +1.188 ns
setup slack, slow, shift / capture       +2.025 ns        +1.784 ns ns
hold slack, fast, every mode             +0.090 ns        +0.090 ns
recovery / removal, shift and capture    +19.937 / 0.245  +19.956 / 0.246
bank_to_tap setup, func, slow            +5.173 ns        +5.163 ns
clock skew, slow / fast (own)            0.242 / 0.129 ns 0.251 / 0.129 ns
IR drop, worst rail                      0.23%            0.23%
power at the workload, typical           47.14 mW         47.145 mW
coverage, lines / branches               99.3 / 99.1%     99.35 / 99.10%
mutants                                  27/30, 20/20     28/30, 19/20
line time, workload / long run           2,056 / 2,054    2,056 / 2,054
DRC markers, main / extra rules          0 / 0            0 / 0 (862 rules)
======================================== ================ ================

7. Extra DRC rules
==================

The kit's extra DRC rules ran on the revision 0x02 GDS (SHA-256
``5a2dbf04...``, equal in the working and the release build) in a run of
their own, ``signoff run signoff/monoceros_gc_eco_full_drc.toml --only drc``,
from checkout 29b6c37. A first start on an earlier ECO GDS was stopped when
the routing changed (section 4). The run passed::

    PASS  drc          3 of 3 items passed, 18502 s
            pass: gds/wires: 0 shapes of the database are missing from the GDS
            pass: gds/cells: 0 cells differ between the GDS and the database
            pass: deck: ran 862 KLayout rules

Every part's report holds no marker. The latch-up rules LU.c and LU.c1
took 18,131 s of the 308 minutes; the parts and their times are in
``runs/signoff/run12_extra_drc_excerpt.txt``. Density was not checked.

8. Open after this release
==========================

- After the change, 1,319 of the 62,178 functional cells have no unused
  spare of some kind within their radius (482 open cells lack a BUF4 within
  150 um, 328 a flop within 240 um), because the change took the single
  MUX2, BUF4, XNOR2 and flop of grid groups 026, 027, 039, 040, 072 and 086.
  The spare check reports this figure after a change and judges the radius
  on the base alone.
- Spare gates are still outside scan, and the fault model has no row or
  column layout (release 1.4).
- Four spare groups stand where no functional cell lies within 150 um
  (g091 at the east end of the east arm, g117, g131 and g133 in the
  north-west above DEM bank 1), none of them holding a flop; the count
  comes from the spare check's distances on the 1.4 layout. Moving them
  belongs to a later base-layer release, and the base is not changed here.
- The cases ``k_commit_repeat``, ``l_tile_loading`` and ``m_dropped_writes``
  of the own review runs are not played on the patched RTL; their patched
  copies still expect ID 0x4D47_4301. The patched ``long_run`` case differs
  from 1.4's in its ID reads only.
- No case applies ``rst_n`` after line 16, so a missing reset of the fifth
  line bit is caught only from a random start state.
