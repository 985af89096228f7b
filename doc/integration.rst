.. ===========================================================================
.. integration.rst -- placing the block in the chip
.. ===========================================================================

==============================
Monoceros-GC integration notes
==============================

1. Design
=========

Monoceros-GC is handed to the chip as a flat hard block in IHP SG13G2. The
processor carries four instances, one for each 2,048-pixel swath segment.
Each instance is an L that leaves the northeast quarter of its bounding square
to the compressor, which takes the corrected pixels at the notch's inner
edges. Signals stay on Metal1 to Metal5. The supply grid ends in vertical
TopMetal1 straps, which are the block's supply pins, and TopMetal2 is left to
the chip. From release 1.3 the block tests its six SRAMs with a built-in
self-test, which is run through the register port (section 9), and from
release 1.4 it carries spare cells and a metal revision field for changes of
the metal layers alone (section 10). Metal revision 0x02, release 1.4.1, is the
first such change and makes the code-block period programmable (section 12).

Unless a section names another source, the figures in this document come
from the release 1.4 build, on the routed layout of commit 622978c (Runs 23,
section 6). They are taken either from the sign-off command's report of the
``make signoff`` run on that build, which passed, or from the project's own
checks on the same build. The release run on that build (commit
b621436) reads the same layout. Corners are named as in the timing views: slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

1.1 Hand-off views
------------------

``make handoff`` builds every view from one routed database. The abstract,
the timing models, the constraints and the pin order are kept in the
repository folder ``views/``, and the sign-off run found each of them equal
to the view rebuilt from the layout. The layout, the netlists and the
parasitics stay in the build folder (``build/final``), and the release record
(Runs 23, section 6) lists their sizes and checksums. The table lists the views.

=================== ========================================== =============== ==============================
View                File                                       Folder          Use
=================== ========================================== =============== ==============================
layout              ``monoceros_gc.gds``                       ``build/final`` merge into the chip GDS
abstract            ``monoceros_gc.lef``                       ``views``       placement and routing
netlist             ``monoceros_gc.netlist.v``                 ``build/final`` timing, fill cells left out
netlist, supplies   ``monoceros_gc.power.v``                   ``build/final`` LVS
parasitics          ``monoceros_gc.slow.spef``,                ``build/final`` timing with the netlist
                    ``monoceros_gc.fast.spef``
timing models       ``monoceros_gc_slow.lib``,                 ``views``       timing without the netlist,
                    ``monoceros_gc_fast.lib``                                  function mode
test timing models  ``monoceros_gc_capture_slow.lib``,         ``views``       timing of the test ports
                    ``monoceros_gc_capture_fast.lib``                          without the netlist (6.3)
constraints         ``monoceros_gc.func.sdc``,                 ``views``       section 6.2
                    ``monoceros_gc.shift.sdc``,
                    ``monoceros_gc.capture.sdc``
pin order           ``pin_order.txt``                          ``views``       section 3.2
=================== ========================================== =============== ==============================

The kit holds one extraction rule set, which is nominal. Each corner's
parasitics are extracted from the routed layout with it in a run of their
own, and every wire capacitance, coupling included, is then scaled as the
sign-off command scales it for these rules. Resistance is not scaled. The
extraction, the rules and the scaling are those of the sign-off command, so
each file gives every net the parasitics that sign-off timed at its corner,
and a chip timing run must read the files without further scaling. The table
gives the scaling of each corner.

======== ============================ ================= ==============
Corner   File                         Capacitance       Resistance
======== ============================ ================= ==============
slow     ``monoceros_gc.slow.spef``   1.12 x nominal    nominal
fast     ``monoceros_gc.fast.spef``   0.88 x nominal    nominal
======== ============================ ================= ==============

Each corner's timing models, of the function and the capture mode, are
written from that corner's parasitics, in a session that loads that corner
alone. They leave out the block's internal crossing bounds and may therefore
be slightly tighter than the block itself.

2. Outline and notch
====================

2.1 Outline
-----------

The outline is given below in block coordinates, with the origin at the
southwest corner of the bounding square.

=============================== ================================================
Quantity                        Value
=============================== ================================================
bounding square                 2,840 um by 2,840 um (8.0656 mm2)
notch                           x and y from 1,420 um to 2,840 um (2.0164 mm2)
area of the L                   6.0492 mm2
core                            20 um inside every edge of the L, including
                                the two edges of the notch
first row                       at (20.16, 22.68) um, site 0.48 um by 3.78 um
SRAMs                           six, 784.48 um by 336.46 um, in R0 or MX
=============================== ================================================

The outline is derived, and the SRAMs are placed, in the floorplan
description, sections 1 to 3.

2.2 Notch and keep-outs
-----------------------

The block puts nothing in the notch: no cell, row, supply strap or wire. In
the block database the notch is covered by a hard placement blockage and
by an obstruction on every routing and cut layer, to keep the block's flow
out of it. The abstract drops these, so the chip sees the notch free.
Over the L the abstract obstructs the layers that the block uses, and each
obstruction is cut back to leave 0.5 um clear of every pin on its own layer,
so the chip router can reach the pins. The table gives the layers.

=================== ============================ ================================
Layer               Block database, notch        Abstract
=================== ============================ ================================
placement           hard blockage                notch free
Cont, Via1 to Via4  obstruction                  no obstruction
Metal1 to Metal5    obstruction                  notch free, L obstructed,
                                                 0.5 um clear of the signal
                                                 pins of section 3
TopVia1             obstruction                  no obstruction
TopMetal1           obstruction                  notch free, L obstructed,
                                                 0.5 um clear of the supply
                                                 pins, reached from TopVia2
TopVia2, TopMetal2  obstruction                  no obstruction anywhere
=================== ============================ ================================

A few shapes of the block lie in its 20 um margin beside the notch. The
output pins stop 0.25 um short of it, the TopMetal1 straps of the east arm
end 1.64 um short of it (y = 1,418.36 um), and the VSS strap beside its west
edge has its east side at x = 1,412.96 um. The compressor's shapes along the
notch edges must keep the kit's spacing to these, and the merged DRC of the
chip is the check.

3. Pins
=======

3.1 Edges
---------

Signal pins are placed on Metal2 on horizontal edges and on Metal3 on
vertical edges, at least 4.8 um apart. Edge pins are 0.2 um by 0.72 um, and
``clk`` and the notch pins are 0.2 um by 1.0 um. The north and east outer
edges carry no pins. The table gives the pin centres on each edge, with the
interfaces in their order along it.

=========== ======= ===== ================================ ==========================================
Edge        Layer   Pins  Pin centres                      Interfaces in order
=========== ======= ===== ================================ ==========================================
west        Metal3  67    y from 480.48 um to 813.12 um,   pixel input (``pix_in_*``)
                          5.04 um pitch
south       Metal2  67    x from 78.72 um to 395.52 um     DEM stream (``dem_*``)
south       Metal2  35    x from 400.32 um to 563.52 um    attitude (``att_*``)
south       Metal2  77    x from 592.32 um to 957.12 um    register port (``reg_*``), with
                                                           ``reg_clk`` and ``reg_rst_n``
south       Metal2  11    x from 1,173.12 um to            ``rst_n``, ``test_mode``,
                          1,307.52 um                      ``scan_in[0]`` to ``[7]``, ``scan_en``
south       Metal2  1     x = 1,400.00 um                  ``clk``
south       Metal2  8     x from 1,437.12 um to            ``scan_out``
                          1,470.72 um
notch south Metal2  36    x from 1,429.60 um to            ``pix_out_valid``, ``pix_out_ready``,
                          1,597.60 um, 4.8 um pitch,       ``pix_out_sol``, ``pix_out_block``,
                          y = 1,419.25 um                  ``pix_out_data[0]`` to ``[31]``
notch west  Metal3  32    y from 1,429.60 um to            ``pix_out_data[32]`` to ``[63]``
                          1,578.40 um, 4.8 um pitch,
                          x = 1,419.25 um
=========== ======= ===== ================================ ==========================================

The DEM, attitude and register-port pins are placed on the south edge below
the west strip, in spans of x 40 to 400 um, 400 to 590 um and 590 to
1,000 um, because the DEM store, the attitude filter, the register file and
the geometry that they feed stand in the west strip and arm. The output pins are fixed by the floorplan in bit order, starting two
pitches from the notch's inner corner, so the compressor can rely on their
places. On the west and south edges the placer orders the pins within their
span, and data bits are not in bit order.

3.2 Pin-order view
------------------

The pin-order view (``views/pin_order.txt``) lists every pin by edge and order,
with its direction, layer and centre in um. ``make pin-order`` writes it from
the routed DEF into the build's views folder. The copy kept in the repository
is that of the signed-off layout, and the sign-off run found it equal to the
rebuilt one. The chip must take the order of the west and south edges from
the view of the release that it integrates.

4. Power
========

4.1 Supply pins
---------------

The supply pins are the vertical TopMetal1 straps of the grid, 4.0 um wide.
Each net repeats at a pitch of 75.6 um, and neighbouring VSS and VDD straps
are 37.8 um apart. The first VSS strap is centred 30.0 um east of the core
edge. The straps west of the notch run the full height of the west arm, and
those east of it end below the notch. The table gives the straps of the
routed layout.

===== ========== ================================ ======= =============================
Net   Layer      Centres (x, um)                  Straps  Extent (y, um)
===== ========== ================================ ======= =============================
VSS   TopMetal1  50.16 to 1,410.96                19      22.05 to 2,820.51, or
                                                          2,820.10 at x = 1,410.96
VSS   TopMetal1  1,486.56 to 2,771.76             18      22.05 to 1,418.36
VDD   TopMetal1  87.96 to 1,373.16                18      22.46 to 2,820.10
VDD   TopMetal1  1,448.76 to 2,809.56             19      22.46 to 1,418.36
===== ========== ================================ ======= =============================

VDD has four more pin shapes on TopMetal1, each 2.0 um wide and 15.97 um
long, centred at x = 1,417.34 um in the gap between the line banks. They
stand across the banks' south and north edges, starting at y = 131.67,
472.28, 895.23 and 1,228.28 um, and each carries via stacks down to two
Metal1 rails.

Below TopMetal1 the grid has horizontal Metal5 straps at the same pitch and
the Metal1 rails, and each SRAM has Metal5 straps across its supply pins.
VDDARRAY! of the SRAMs is joined to VDD inside the block, so the block has
one supply and one ground.

4.2 Chip grid
-------------

The chip's TopMetal2 grid must feed each TopMetal1 strap through TopVia2.
Its VDD and VSS straps run horizontally across the block, with a via at each
crossing of a strap of the same net. The straps of the east arm can be
reached only below y = 1,418.36 um, so at least part of the chip grid must
cross the block below the notch. The block has no TopMetal2 shapes and the
abstract carries no TopMetal2 obstruction, so the chip can place its straps
anywhere over the L.

The block's static drop (section 4.3) holds each TopMetal1 pin shape at the
ideal supply along its whole length, the four short VDD shapes included. The
drop along a TopMetal1 strap between two TopMetal2 crossings therefore
belongs to the chip's analysis, and the chip's strap pitch must be chosen
with it in the chip's share. A chip grid that does not reach the short VDD
shapes leaves them fed through the rails alone, and that case was not
analysed.

The sign-off power of the block at the sustained workload is 47.1 mW at the
typical corner (about 39 mA at 1.20 V), with activity from a simulation
without cell delays. Of this, 0.34 mW is drawn by the 78 spare flops in
their clock pins and about 0.53 mW by the clock tree that reaches them
(section 10). The power during a memory self-test is given in
section 9.3.

4.3 Static IR drop
------------------

The specification allows 3% static drop on each rail. The drops of the block
and of the chip add, so the block keeps what it measured and leaves the rest
of the 3% to the chip. The sign-off analysis held VDD ideal over its 41
pin shapes and VSS over its 37, and gave the figures below.

====== ========= ========= ============================== ==============
Rail   Drop      Drop      Worst point (um)               Left to chip
====== ========= ========= ============================== ==============
VDD    0.214%    2.56 mV   300.27, 1,621.98               2.79%
VSS    0.233%    2.79 mV   1,402.32, 900.03               2.77%
====== ========= ========= ============================== ==============

5. Clocks
=========

5.1 Insertion delay and skew
----------------------------

The ``clk`` tree has a tap for each of five regions (``street_west``,
``street_east``, ``west_strip``, ``southeast`` and ``west_arm``) and one
branch for the line banks and one for the DEM banks. After detailed routing
each tap and SRAM branch was balanced again on extracted wires.

Each register's arrival is taken midway between its early and late clock
edge. The mean arrival is the one that the port budgets count from (section
6.1) and comes from the sign-off report, as does the largest distance of a
port register from that mean. The spread over all registers of the clock
comes from the project's clock skew script. The table lists both clocks at
the slow and fast corners.

======== ====== ============ =============================== ========== ===============
Clock    Corner Mean (ns)    Registers min / mean / max (ns) Skew (ns)  Port registers
                                                                        off mean (ns)
======== ====== ============ =============================== ========== ===============
clk      slow   2.693        2.559 / 2.693 / 2.802           0.242      0.080
clk      fast   1.171        1.109 / 1.171 / 1.238           0.129      0.036
reg_clk  slow   0.507        0.505 / 0.507 / 0.509           0.004      0.003
reg_clk  fast   0.209        0.208 / 0.209 / 0.210           0.002      0.001
======== ====== ============ =============================== ========== ===============

The script reads the build's parasitics, which are also the hand-off
parasitics and the source of the timing models. They carry the sign-off
command's scaling (section 1.1), and the two means agree to 1 ps at both
corners. The SRAMs are clocked early
on purpose.
Each SRAM has two clock pins on one net, A_CLK and A_BIST_CLK. The script
takes the SRAM pins from the timer's register clock pins, which hold A_CLK
alone because only A_CLK launches the read data, so it counts six SRAM clock
pins, one for each macro, and leaves A_BIST_CLK out. Their mean arrival is
2.294 ns at the slow corner and 0.988 ns at the fast corner, 0.400 ns and
0.183 ns ahead of the registers. The largest clock-pin slew at the typical
corner is 52 ps. Counts are 10,190 registers on ``clk``, 78 of them spare
flops, and 86 on ``reg_clk``, and the sign-off command counted 1,286 port
registers on ``clk`` and 78 on ``reg_clk`` in the function mode. The
insertion delay of ``clk`` is 0.41 ns longer than in release 1.3 (2.281 ns
at the slow corner). The spare flops that reach the empty east end of the
street made the southeast tap the latest, and the route stage's balancing
of the taps, in two rounds, delayed the others to meet it.

5.2 Balancing at the chip
-------------------------

The chip should treat each instance's ``clk`` and ``reg_clk`` pins as sinks
with the mean arrival of section 5.1 as their insertion delay, taken at each
corner separately. A chip timing run on the hand-off parasitics or timing
models sees the same mean, within the difference given in section 5.1,
because they carry the sign-off command's scaling. The hand-off constraints
count from it (section 6.2). The chip registers that talk to the block are then
clocked at the same time as the block's registers, and the budgets of
section 6.1 are available to the chip as they stand. Note that the insertion
delay of ``clk`` changes by 1.52 ns between the slow and fast corners, so a
chip tree that balances at one corner must be checked at the other. The four
instances share one layout, and they have the same insertion delay.

The clocks are timed with an sg13g2_buf_4 driving each clock pin, so the chip
must drive each clock pin with a transition no slower than that cell gives.

6. Port timing
==============

6.1 Budgets and their reference
-------------------------------

The budget of each port, its drive and its load are given in the interface
description, section 2.1. A budget counts from the mean clock arrival of its
clock over the block's registers (section 5.1), not from the clock pin. In
function mode the sign-off command holds the port registers within 0.5 ns
of that mean on ``clk`` and 0.6 ns on ``reg_clk``. For example, at the slow
corner an input of the pixel port must be stable at its pin 5.0 ns after the
clock edge reaches the block's registers, which is 7.69 ns after the edge at
the ``clk`` pin. Minimum external delays are 0 ns, referenced to the same
arrival. Each ready and acknowledge output comes straight from a flip-flop.

In function mode ``rst_n`` and ``reg_rst_n`` carry no budget. They are
asynchronous and are bounded inside the block alone. In shift and capture
they are inputs of the test clock of their domain with the 10.0 ns budget of
the scan ports (section 7), and ``scan_en`` in capture carries that budget
against each test clock (section 8).

6.2 Hand-off constraints
------------------------

The constraints of the block source a procedure of the sign-off command
that finds the mean arrival on the routed tree. For the chip, ``make handoff``
writes each mode again as a stand-alone file, in which each command is
written as it ran and each budget is a number referred with
``-reference_pin`` to the clock pin of one register. That register is the
one of its clock nearest the mean arrival on the build's parasitics, and the
step fails when it lies more than 5 ps from the mean at either corner. The
file needs nothing beyond the netlist and the kit's libraries to be read, and
``make check-handoff-sdc`` read each mode in that way at both corners without
a fault. The table lists the three modes.

======== ============================ =============== ========================= ==============
Mode     File                         clk / reg_clk   scan_en, test_mode        Scan ports
======== ============================ =============== ========================= ==============
func     ``monoceros_gc.func.sdc``    10 ns / 20 ns   0, 0 by case analysis     static, 4.5 ns
shift    ``monoceros_gc.shift.sdc``   40 ns / 40 ns   1, 1 by case analysis     10.0 ns
capture  ``monoceros_gc.capture.sdc`` 40 ns / 40 ns   timed, 10.0 ns against    10.0 ns
                                                      each clock; 1 by case
                                                      analysis
======== ============================ =============== ========================= ==============

In shift and capture the resets are inputs of their domain's test clock with
a 10.0 ns budget; in function they carry only the bounds of section 6.1. All
three modes use the same reference pins, from the release 1.4 build:

- ``clk``: ``u_coord_interp.g_half[0].g_entry[25].entry_column[15]$_DFF_P_/CLK``
- ``reg_clk``: ``u_reg_port.hold_wdata[24]$_DFFE_PP_/CLK``

Their arrivals against the mean are listed below.

======== ====== ========== ==========
Clock    Corner Mean (ns)  Pin (ns)
======== ====== ========== ==========
clk      slow   2.6929     2.6922
clk      fast   1.1709     1.1709
reg_clk  slow   0.5072     0.5071
reg_clk  fast   0.2094     0.2095
======== ====== ========== ==========

The pin of ``clk`` lies 0.78 ps before the mean at the slow corner and
0.01 ps after it at the fast corner, and that of ``reg_clk`` 0.08 ps before
it and on it. Each file also holds the clock uncertainties, 5% early and late
derates, the reset and crossing bounds with their reasons, the drive and load
of the ports, and the ``bank_to_tap`` path group, which holds the line banks'
read data from the capture registers to the tap registers, directly and
through the window registers.

6.3 Test timing models
----------------------

``monoceros_gc_capture_slow.lib`` and ``monoceros_gc_capture_fast.lib`` are
written from the capture constraints, one corner a session, as the
function-mode models are from theirs. They give the arcs of the test clock
(40 ns): ``scan_en`` against both ``clk`` and ``reg_clk``, ``scan_in`` and
``scan_out`` against the clock of their chain, and the resets as inputs of
their domain's clock, whose recovery and removal the models state as setup
and hold. ``test_mode`` is held high by case analysis in the mode, as it is
static on the tester, so it is a pin without arcs in both models, as in the
function-mode ones. The chip times its scan ports and ``scan_en`` from the
capture models, and its functional interfaces from the function-mode ones.

7. Resets
=========

Both resets are asserted asynchronously and are released inside the block
through a two-flop synchronizer in the domain of their clock. Their minimum
lengths are set by the specification, section 10.3, and are listed below with
what the chip must provide.

=========== ================= ================ ===========================================
Reset       Minimum length    At 100 / 50 MHz  Chip provides
=========== ================= ================ ===========================================
rst_n       8 ``clk`` cycles  80 ns            ``clk`` and ``reg_clk`` running while low
reg_rst_n   4 ``reg_clk``     80 ns            ``reg_clk`` running while low
            cycles
=========== ================= ================ ===========================================

``rst_n`` must be long enough for the register port to see it through its
synchronizer, which takes three ``reg_clk`` cycles (60 ns), and the 80 ns
minimum covers this. The two resets need no order between them. Either can be
asserted alone, and the outcome of each on a transfer in flight is given in
the interface description, section 10. After a core reset, software must
write the configuration again and read ``commit_pending`` before it repeats a
COMMIT.

In scan test (``test_mode`` high) both reset pins bypass their synchronizers
and reach the flip-flops directly. The tester holds them high while it
shifts. In shift and capture each is an input of its domain's test clock
(``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``) and may change only
between 0 and 10.0 ns after that clock's rising edge, counted from the mean
arrival at the registers, so that a capture pattern may assert and release
them. Recovery and removal are timed against the test clock at every reset
pin in shift and capture, at the slow, typical and fast corners, in the
sign-off run itself.

8. Scan
=======

The block is full scan. Every flip-flop is a scan flip-flop, in eight chains
stitched by place, seven on ``clk`` and one on ``reg_clk``, so that no chain
crosses between the clocks. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and each output is driven by a buffer. The 78 spare flops
stand in the chains like the others (76 on ``clk``, 2 on ``reg_clk``). The
chains of the routed layout are listed below.

====== ========= ======== ==========================
Chain  Clock     Flops    Ports
====== ========= ======== ==========================
0      clk       1,455    scan_in[0], scan_out[0]
1      clk       1,456    scan_in[1], scan_out[1]
2      clk       1,456    scan_in[2], scan_out[2]
3      clk       1,455    scan_in[3], scan_out[3]
4      clk       1,456    scan_in[4], scan_out[4]
5      clk       1,456    scan_in[5], scan_out[5]
6      clk       1,456    scan_in[6], scan_out[6]
7      reg_clk   86       scan_in[7], scan_out[7]
====== ========= ======== ==========================

Shift needs ``test_mode`` and ``scan_en`` high, both resets high, and both
clocks at 25 MHz. ``test_mode`` also holds the SRAMs disabled. The scan shift
simulation of the routed netlist shifted 2,976 cycles at 40 ns through all
eight chains, with no mismatch and no unknown bit. The budget of the scan
ports is 10.0 ns on each side in shift and capture. In function both pins
must be held low.

Capture needs ``test_mode`` high and both clocks at 25 MHz. The tester lowers
``scan_en`` after the last shift edge and raises it after the capture edges,
changing it only between 0 and 10.0 ns after a rising edge of each test
clock, counted from that clock's mean arrival at the registers; at 40 ns it
is therefore settled at the pins at least 30 ns before the capture edge.
Inside the block ``scan_en`` reaches all 10,276 scan flip-flops and 234
clock-gate test pins through a buffer tree of its own, and its budget
against each clock, its crossing between the clocks (bounded to 20 ns) and
the gates' setup and hold checks on their test pins are timed in the capture
mode. The
resets stay high unless the pattern asserts and releases them within their
budget (section 7). ``test_mode`` holds both ports of every SRAM disabled,
the functional and the BIST port, so the capture registers beside the banks
take in the macros' held read data, which a pattern generator treats as
unknown. Scan therefore does not reach the arrays, which the memory self-test
of section 9 tests in function mode.

9. Memory test
==============

Each SRAM has a collar at its pin edge that drives the macro's BIST port and
compares its read data, and one sequencer runs all six collars in lock step.
A test is a March C- pass with a solid and with a checkerboard background,
followed by one element that checks the bit mask, and it reaches every cell
of all six arrays. It is started by one register write and read back from
two registers (interface description, sections 9.5 and 11).

9.1 Procedure
-------------

The same procedure serves at power-up, in the field and at wafer test:

1. Stop the pixel and DEM sources (``pix_in_valid`` and ``dem_valid`` low).
2. Apply ``rst_n``.
3. Write 0x4D42_0001 to MBIST_CONTROL (0x44).
4. Read MBIST_STATUS (0x45) until ``busy`` (bit 0) is clear. ``done`` (bit 1)
   with no fail bit (bits 13:8) is a pass, and MBIST_FAIL (0x46) gives the
   macro, element and address of the first failure. ``refused`` (bit 2)
   means that a pixel or DEM word moved before the test could start, and the
   procedure is repeated.
5. Write the configuration and restart the sources.

The test starts only while no pixel or DEM word has moved since ``rst_n``,
so a source that keeps sending gets the start refused and never corrupts a
stored line or tile. At power-up, software runs the procedure after the
chip's reset and before it configures the block. In the field the procedure
needs the same ``rst_n``, which clears the configuration, the stored lines
and tiles and the attitude state, so it is run in a pause of the imaging.

At wafer test the tester runs the procedure through the register port in
function mode (``test_mode`` and ``scan_en`` low), with ``clk`` at 100 MHz
and ``reg_clk`` at 50 MHz. The chip must give the tester that access to the
register port of each instance, with ``rst_n`` and the two clocks, and must
hold ``pix_in_valid`` and ``dem_valid`` low while it runs. The four instances
have their own register ports and sequencers and can be tested at once.

9.2 Test time
-------------

A test takes 22,535 ``clk`` cycles, 0.225 ms at 100 MHz, from the first
cycle in which the block holds ``pix_in_ready`` and ``dem_ready`` low. The
procedure adds ``rst_n`` and its register accesses, each of 8 to 14
``reg_clk`` cycles (interface description, section 9.1).

9.3 Power
---------

During a test all six macros are accessed in every cycle. The block's power
during the test is estimated at 85.2 mW at the typical corner. The figure
comes from ``make test-power`` in the ``make signoff`` run of the release
1.4.1 build (the 1.4 base), which runs OpenROAD's ``report_power`` on the
routed design with the activity of one self-test (22,535 cycles, 225.35 us),
the unscaled extraction of the layout and an SRAM view in which each access
takes its own energy. The kit's SRAM view weighs its power conditions as if
A_WEN and A_REN were independent, which undercounts a test in which every
cycle is a read or a write, and gives 72.5 mW. The router's own power report
gives 68.7 mW with the kit's view, because it prices the
internal power of the flip-flops about a third lower than OpenROAD and the
sign-off command do.

The figure is an estimate, since it rests on the kit's typical SRAM model.
It is an analysis figure and not a sign-off figure, since the sign-off power
of section 4.2 is taken at the workload. The chip may test its four blocks
at once, in which case its supply carries four times this figure, about
341 mW, for the length of the test.

9.4 Coverage
------------

Besides the arrays, the self-test exercises the BIST pins and the read data
from the macros to the capture registers beside the banks. Scan reaches the
logic around the macros and the collars, whose flip-flops are on the
existing chains. The macro's own multiplexer selects between its functional
and its BIST pins, so neither the self-test nor scan reaches the functional
pins A_MEN, A_WEN, A_REN, A_ADDR and A_DIN, or their wires from the last scan
flip-flop. Only functional traffic through the block's ports exercises them,
so a test of them at the chip is a functional pattern through the ports.

10. Spare cells and metal-only changes
======================================

From release 1.4 the layout carries 143 groups of spare cells over the
standard-cell area and a metal revision field, so that a fault found after
the masks are made can be fixed by a change of the metal layers alone. The
table gives the inventory. Every functional cell of the routed layout has a
spare gate of each kind within 150 um and a spare flop within 240 um
(``make spare-check``). Flops stand in half the grid groups and in the
groups beside the control units, since each draws clock power in every
cycle (floorplan description, section 9).

============ ================== ========= ==========================================
Kind         Cell               Cells     Connection
============ ================== ========= ==========================================
nand2        sg13g2_nand2_1     286       inputs tied low, output open
nor2         sg13g2_nor2_1      286       inputs tied low, output open
inv          sg13g2_inv_2       286       input tied low, output open
a21oi        sg13g2_a21oi_1     143       inputs tied low, output open
o21ai        sg13g2_o21ai_1     143       inputs tied low, output open
a22oi        sg13g2_a22oi_1     143       inputs tied low, output open
xnor2        sg13g2_xnor2_1     143       inputs tied low, output open
mux2         sg13g2_mux2_1      143       inputs tied low, output open
buf          sg13g2_buf_4       143       input tied low, output open
flop         sg13g2_sdfrbpq_1   78        D tied low, on the clock tree, reset and
                                          scan chain of its domain
diode        sg13g2_antennanp   286       open
tie          sg13g2_tielo       572       four a group, at most 8 loads each
============ ================== ========= ==========================================

A metal-only change uses these cells by rewiring alone. No cell is added,
moved, resized or removed, fill included, so the base layers stay those of
the 1.4 GDS. The change is written as an RTL patch, synthesized for
reference, and mapped onto the routed 1.4 database with spare cells only. A
spare gate's input is taken off its group's tie net and onto the new net,
and its output joins the logic that it drives. A spare flop is already
clocked, reset and scan-tested; its D is taken off the tie, and an enabled
register builds its enable with the group's MUX2 on the flop's own output,
since no spare clock gate is provided. A rerouted net that breaks the
antenna rule gets one of its group's two diodes.

The router reroutes neighbouring wires and legs of the clock trunk along
with the changed nets, whatever their wire type or hold, and no metal-only
change can rebalance a moved trunk leg. The change therefore routes only its
changed nets, with every other net held as special wiring read from the 1.4
DEF, and splices their wires into the layout. Clock skew and hold are then
checked again against the figures of section 5. The change has its own
sign-off configuration, with the same limits and with base layers, pins, pin
order and outline frozen against the 1.4 database, and its equivalence is
proved against the patched RTL.

Spare flops are on the scan chains and are reached by scan, so a flop that a
change takes into use is tested like the others. Spare gates are not reached
by scan, since their inputs are tied, and their 1,716 gates and 572 ties are
outside the fault list of a pattern generator until a change connects them.
The 78 spare flops load the free-running clock tree, and their share of the
workload's power is given in section 4.2.

The ID register's bits 7:0 are the metal revision: 0x01 for the base layers
of release 1.4, which release 1.3 also reads. Each bit comes from its own
tie cell, with the opposite tie cell beside it and unconnected, all 16 cells
in one block beside the register file's read multiplexer. A metal-only
change moves the net of each bit that it changes to the other cell of its
pair and increments the revision. Revision 0x02 (section 12) connects bits
0 and 1 to the opposite cells of their pairs.

11. Instances and orientation
=============================

The four instances are identical and use the same views. Each has its own
clocks, resets, register port and eight scan chains, and each leaves its
notch to the compressor of its segment.

The block was built, extracted and checked in R0 alone. A reflection keeps
all lengths, so the parasitics, the timing models and the drop of the block
hold unchanged, and the kit's width, space and enclosure rules map onto
themselves. The kit's standard-cell site (CoreSite) is symmetric about its
vertical axis only, so the rows of cells are horizontal and the gates run
vertically. A reflection or a half turn keeps this, and the SRAMs, whose
abstract allows reflection, stay in rows with their Metal4 supply pins
upright. A quarter turn would stand the rows upright and turn all gates,
which the site's symmetry (Y alone, without R90) does not provide for. It
would also lay the TopMetal1 supply pins parallel to the chip's TopMetal2
straps. The table gives what each orientation does.

=============== ============ ============= ================= ==========================
Orientation     Notch        Pixel input   South-edge pins   Allowed
=============== ============ ============= ================= ==========================
R0              northeast    west edge     south             yes, the checked one
MY              northwest    east edge     south, reversed   yes
MX              southeast    west edge     north             yes
R180            southwest    east edge     north, reversed   yes
R90, R270,      any corner   north or      east or west      no
MXR90, MYR90                 south edge
=============== ============ ============= ================= ==========================

The abstract states no SYMMETRY, so the orientation of each instance must be
set in the chip floorplan. A reflected instance keeps the pin-order view in
the block's coordinates, and the chip must transform them. The chip DRC and
LVS of the merged layout are the check of any orientation other than R0.

12. Metal revision 0x02
=======================

Release 1.4.1 is metal revision 0x02 of the 1.4 base layers, the first change
of the metal layers alone. It adds the register BLOCK_LINES (0x40), whose
field PERIOD sets the code-block period of ``pix_out_block`` to 16, 8 or 32
lines, so that the compressor can tile the image into code cubes of any of
these heights. After ``rst_n`` the period is 16 lines, as in revision 0x01,
so a chip that never writes BLOCK_LINES sees the two revisions differ in ID
alone (0x4D47_4302 against 0x4D47_4301). The register and its rules are
defined in the interface description, section 9.6, and the reason and the
split between the revisions in the Monoceros-GC block specification, section
12.

The revision is built on the routed 1.4 database from spare cells alone. No
cell is added, moved, resized or removed, and the outline, the pins and the
pin order are those of release 1.4, which the revision's own sign-off
configuration holds frozen against the 1.4 database. The change uses 40
spare cells of 9 groups (37 gates and 3 flops) and routes 86 nets again,
with every other wire of release 1.4 unchanged (runs record 24). Its views
are in ``views/revision_02``; their pins, pin order and outline equal
release 1.4's and 1.0's. The timing of revision 0x02 is that of release
1.4 except for the paths of the change: setup slack at the slow corner is
+1.188 ns in ``func`` (unchanged) and +1.78 ns in ``shift`` and ``capture``
(1.4: +2.025 ns, a register-port read path under the 10 ns bound between
the clocks), hold slack is +0.090 ns at the fast corner (unchanged), and
the clock skew is 0.251 ns at the slow corner and 0.129 ns at the fast one.
Power at the workload is 47.15 mW (1.4: 47.14 mW).

12.1 Changing the period
------------------------

After ``rst_n`` no output line is active, so software writes BLOCK_LINES with
the rest of the configuration before it starts the pixel source, and the
write is always accepted. A write is accepted only while STATUS.line_active
(bit 5) is low, and between lines of sustained traffic that bit is low for a
few cycles only, so a change in traffic needs the pixel source stopped:

1. Stop the pixel source (``pix_in_valid`` low). The attitude and DEM
   sources may keep running.
2. Read STATUS (0x30) until ``line_active`` is low, and note
   ``write_dropped`` (bit 1).
3. Write BLOCK_LINES (0x40) with the new PERIOD in bits 1:0.
4. Read BLOCK_LINES back, and read STATUS.
5. If PERIOD reads back as written and ``write_dropped`` has not changed
   from step 2, the write was accepted. Otherwise a line had started between
   steps 2 and 3, the write was dropped, and the procedure goes back to
   step 2.
6. Restart the pixel source.

Lines whose input is already stored can start while the source is stopped,
until one needs an input row that has not been received, which takes more lines
while the window does not advance. This is why step 5 checks the outcome. The
new period applies from the next output line to start. The line count is not
restarted, so the first line marked after a change is the next line whose
number is a multiple of the new period, counted from the last ``rst_n``. The
compressor must therefore take the start of its next code cube from
``pix_out_block`` and not from the time of the change.

``rst_n`` sets PERIOD back to 0, so software writes BLOCK_LINES again after a
core reset. ``reg_rst_n`` alone leaves it as it is, and a BLOCK_LINES write
cut by ``reg_rst_n`` is checked by reading the register back (interface
description, section 10.3).

12.2 Masks changed by revision 0x02
-----------------------------------

Only metal and via masks change in revision 0x02. No base layer (active,
poly, implants, wells and contacts) and neither TopVia1 nor TopMetal1 may
differ from the 1.4 GDS, and the mask comparison of the 1.4 and the 1.4.1 GDS
(``make mask-compare``) checks this requirement. It found no difference on
any of those layers, nor on Metal1, the pin and text layers or TopMetal2.
The table lists the layers with changed shapes, as polygons of the XOR of
the flattened layers that lie in one GDS alone.

============== =========== ============ ============ =============== ===============
Layer          GDS layer   1.4 only     1.4.1 only   1.4 only, um2   1.4.1 only, um2
============== =========== ============ ============ =============== ===============
Via1           19/0        39           113          0.797           1.880
Metal2         10/0        969          1,679        70.042          184.976
Via2           29/0        528          897          4.663           7.948
Metal3         30/0        560          887          202.744         1,146.625
Via3           49/0        79           139          2.852           5.018
Metal4         50/0        534          789          541.064         1,284.023
Via4           66/0        109          154          3.935           5.559
Metal5         67/0        202          261          1,001.362       1,279.567
============== =========== ============ ============ =============== ===============

The masks to be made again for revision 0x02 are therefore Via1 to Via4 and
Metal2 to Metal5. Metal1 and every other mask of release 1.4 are reused.

13. Not checked
===============

The items below were not checked in the sign-off run, and the chip must
cover them.

- The kit's extra DRC rules were left out of the release run, as they are
  for a release of more than 10,000 cells, because they take more than four
  hours on this die. The main deck ran in full (590 rules) with no marker.
  The extra rules ran separately on the same GDS and passed with no marker
  (Runs 23, section 7).
- Density was not checked, and the block holds no metal fill. Fill and the
  density check over the block are left to the chip.
- The SRAMs were black boxes in DRC and LVS, and are taken as the kit drew
  them.
- The drop is static only, with ideal supplies at every TopMetal1 pin shape
  (section 4.2).
- The abstract has not been read into a chip router. Its obstructions stop
  0.5 um short of each pin on the pin's own layer, and pin access should be
  confirmed in the first trial route at the chip.
- The functional pins of the six SRAMs (A_MEN, A_WEN, A_REN, A_ADDR and
  A_DIN) and their wires from the last scan flip-flop are reached by neither
  the memory self-test nor scan, only by functional traffic through the
  block's ports (section 9.4).
- The power during a memory self-test is an analysis figure (section 9.3),
  and the static drop was analysed at the workload's power only.
- ``test_mode`` is static in every mode and has no timing arc in either
  timing model.
- No orientation other than R0 was built or checked (section 11).
- The spare gates are outside scan until a change connects them. Revision
  0x02 has taken 40 of them into use, and 1,319 functional cells no longer
  have an unused spare of every kind within their radius (section 12).
