.. ===========================================================================
.. floorplan.rst -- outline, macros, pins and grid of the block
.. ===========================================================================

======================
Monoceros-GC floorplan
======================

1. Outline
==========

The block is a square of side S less its northeast quarter, which the
compressor takes. The die is the full square, and the notch (x and y from S/2
to S) is a hard placement blockage with routing obstructions on every layer.
It holds no rows and no power grid. The core lies 20 um inside the die on
every edge of the L, including the two inner edges of the notch. The rows are
snapped to the site grid (0.48 um by 3.78 um), so the core starts at
(20.16, 22.68) um and every margin is at least 20 um.

The chosen outline is S = 2,840 um. The core area over the L is

    A = (S - 40)^2 - (S/2)^2

which is 5.824 mm2 at S = 2,840 um. The rows themselves cover 5.813 mm2, the
difference being lost to the snapping.

2. Sizing
=========

The outline is set so that cells and macros fill 46% of the L-shaped core
in the placed design, with scan flops, tie cells and the buffers of
placement and repair in. The figures below come from the first synthesis of
the full RTL and from its placement.

=============================================== ===============
Quantity                                        Value
=============================================== ===============
cells after synthesis                           53,622
of which flops (all sg13g2_dfrbpq_1)            9,916
clock gates (sg13g2_slgcp_1)                    155
cell area after synthesis                       0.899 mm2
placed cells (scan flops, ties, buffers)        61,686
placed cell area                                1.099 mm2
SRAM area (six 784.48 um x 336.46 um)           1.584 mm2
core area needed at 46%                         5.832 mm2
S from the formula of section 1                 2,842 um
S chosen                                        2,840 um
utilization measured over the rows              46.2%
=============================================== ===============

The swap to scan flops adds 0.144 mm2 (63.5 um2 against 49.0 um2 a flop).
Flops without a reset keep a tie cell on their reset pin, and so do the
SRAMs' constant pins. The outline that the plan gives as a first cut
(2,680 um) reads 52.0% with the same netlist.

3. Macros
=========

The six SRAMs stand unrotated, so their Metal4 supply pins run vertically
and the horizontal Metal5 straps cross them. The street height, the gap
between the banks of a row and the pin channel are fixed, while the columns
move with S. The gap between banks 0 and 1 lies just below the notch's inner
corner and carries the output pixels to it. The DEM banks are centred in the
west arm, with the geometry between them.

The table gives the lower left corners at S = 2,840 um.

============ ============================== ================== ======
Instance     Rule                           Place (um)         Orient
============ ============================== ================== ======
line bank 2  south row, west column         590.24, 140.96     MX
line bank 3  south row, east column         1,449.92, 140.96   MX
line bank 0  north row, west column         590.24, 900.74     R0
line bank 1  north row, east column         1,449.92, 900.74   R0
DEM bank 0   west arm, 90 um above S/2      317.60, 1,509.32   MX
DEM bank 1   west arm, 44 um below the top  317.60, 2,439.20   R0
============ ============================== ================== ======

The fixed sizes are listed below.

=============================================== ===============
Size                                            Value
=============================================== ===============
pin channel, core edge to south row             120 um
street between the rows                         423.54 um
gap between the banks of a row                  75.52 um
east edge of that gap from the notch corner     30 um
row halo around every SRAM (x, y)               10 um, 4 um
=============================================== ===============

The channels between the banks of a row hold no rows, so no cell narrows
them. A soft blockage, 40 um wide, runs along the west edge of line bank 0
and 40 um past its corners, where the street's wires turn north to the west
arm. A hard placement blockage covers the 40 um square inside the notch's
inner corner, where both faces of the output pins meet. The gcell below
that corner has four vertical tracks beside the notch's obstructions, and
with the output clock tree's buffers placed at the corner it overflowed by
one track (Runs 22, section 1.2).

The units are placed from the data flow. The line store, tap network and
resampler run along the street from west to east, with the tap fetch above
the middle of the street and the output below the notch's inner corner. The
geometry stands at the foot of the west arm, the source-coordinate unit
beside it towards the notch, and the DEM store runs from its pins up the
west strip to its banks. The attitude filter and register port stand above
their pins, at the west end of the street. The table gives the box that
holds the middle 80% of each unit's named cells (in x and in y) in the
placement of the released layout (Runs 11, section 4), as ``make targets``
reports it.

==================== ================ ================ ========================
Unit                 x (um)           y (um)           Place
==================== ================ ================ ========================
line store           121 to 2,007     484 to 892       street, whole length
tap fetch            1,478 to 1,857   601 to 805       street, middle
tap network          1,382 to 2,122   510 to 862       street, east of the gap
resampler            2,012 to 2,632   601 to 885       street, east end
output               1,282 to 1,618   1,281 to 1,561   below the notch's corner
geometry             120 to 685       862 to 1,641     west strip, foot of the
                                                       west arm
source coordinates   909 to 1,352     798 to 2,056     west arm, east side
attitude filter      295 to 931       106 to 544       above its pins
DEM store            100 to 900       79 to 2,431      from its pins up the west
                                                       strip to its banks
register port        317 to 1,042     571 to 862       west end of the street
==================== ================ ================ ========================

The memory self-test of release 1.3 adds a collar at each SRAM and one
sequencer, inside the outline and with the pins and pin order of release
1.0. A collar drives its SRAM's BIST pins from registers and compares the
capture register that takes the read data at the pins, so each A_DOUT bit
keeps its one load. The collar is therefore held in a strip along the SRAM's
pin edge, outside the halo. The placement script finds that edge by query, as
the side of the macro nearest its A_DOUT pins, so the strip follows the
orientation. The strip is set back 30 um beyond the halo, because the
capture registers need the rows nearest the pins for the read cycle. The
four line-bank collars thus stand in the street, and the two DEM-bank
collars between the DEM banks.

The sequencer sends operation, address and background to the collars from
registers, and each collar registers them again at its macro, so the
broadcast to the farthest collar has one whole cycle. The sequencer also
serves the register file, which starts it and reads its results. Left free,
it would be pulled to the middle of the die by the six collars, so it is
held in a square about the register file, centred on the median x and y of
the register file's cells where the first global placement put them.
Collars 0 to 3 serve line banks 0 to 3, and collars 4 and 5 serve DEM banks
0 and 1. The regions are listed below.

============ ============== ========================================== ======================
Region       Cells          Box                                        Created
============ ============== ========================================== ======================
collar_0 to  u_collar_0 to  SRAM width plus the 10 um halo on each     before the first
collar_5     u_collar_5     side, 34 to 74 um beyond the pin edge      global placement
mbist_ctrl   u_mbist_ctrl   160 um square about the register file      after the first
                                                                       global placement
============ ============== ========================================== ======================

The regions are inclusive and serve the placement alone. Like the port
strips of section 4, they are dissolved once the cells are legal, so that
buffers of later repairs may stand beside the collars.

4. Pins
=======

Pins are placed by interface. Signals use Metal2 on horizontal edges and
Metal3 on vertical edges, with at least 4.8 um between pins. The DEM,
attitude and register-port pins share the south edge below the west strip,
because the DEM store, the attitude filter, the register file and the
geometry that all three feed stand in the west strip and arm. The register
port comes last from the west, nearest the source-coordinate and line-store
logic of the street that the register file also feeds.

================================ ============================================
Interface                        Edge
================================ ============================================
pixels in                        west edge, at street level (y 476 to 900)
pixels out, bits 0 to 31, valid, notch's south edge, from its inner corner
ready, sol, block                eastwards
pixels out, bits 32 to 63        notch's west edge, from its inner corner
                                 northwards
DEM stream                       south edge, x 40 to 400
attitude                         south edge, x 400 to 590
register port, reg_clk,          south edge, x 590 to 1,000
reg_rst_n
clk                              south edge at x = S/2 - 20, below the street
rst_n, test_mode, scan ports     south edge, within 250 um of S/2
================================ ============================================

The registers that take each input from its pin, or drive each output pin
through logic alone, are placed in a strip 150 um deep inside their
interface's pins and 20 um past the first and last pin. The strips are
inclusive regions, so other cells may stand there too. They keep the port
budgets of the specification for the wires outside the block.

Every pin of the pixel, attitude, DEM and register-port interfaces must lie
within 500 um of the nearest register behind it, measured in x plus y from
the pin to the register's cell. The bound is the longest strip (the register
port's 410 um of pins with its margins) plus half the strip's depth. Clocks, resets and scan are left out, because their
first registers are the clock tree, the reset synchronizers and the chain
ends. The placement before the strips read 703 um for the pixel inputs and
2,109 um for the DEM stream, and the earlier layout with the attitude and
register-port pins below the southeast strip read 2,008 um for the attitude
stream.

5. Power grid
=============

The grid is built from the layers below. VDDARRAY! of the SRAMs is joined to
VDD. The TopMetal1 straps are the block's supply pins.

================ =========== ========== ========== ==========================
Layer            Width (um)  Pitch (um) Offset     Use
================ =========== ========== ========== ==========================
Metal1           0.44        row        rows       rails
Metal5           2.2         75.6       20.79      horizontal straps
TopMetal1        4.0         75.6       30.0       vertical straps, pins
Metal5 (SRAM)    2.0         15.0       5.0        across VDD!, VDDARRAY!, VSS!
================ =========== ========== ========== ==========================

The Metal5 straps of the core lie half a row off the rails, so the via
stacks from the rails to TopMetal1 pass between them. Each stack has one cut
of minimum-width metal on Metal2 to Metal4, since a stack as wide as the
strap would take about ten Metal2 and ten Metal4 tracks beside the strap at
every row. No stack is placed within 30 um of an SRAM's west or east edge,
from 30 um below the SRAM to 30 um above it, because wires between the
street and the arms turn along those edges. The rails there are fed from the
straps outside the band, which lie at most 75.6 um away.

6. Scan chains
==============

Every flop is swapped for its scan twin after the floorplan, before the grid.
After the first global placement the flops are ordered along horizontal
stripes 60 um high, west to east and back, and cut into eight chains: seven
of equal length on clk and one on reg_clk. A synchronizer's first stage is
always followed by its own second stage, so it ends no chain. The first run
gave chains of 1,404 or 1,405 flops on clk and 84 on reg_clk.

7. Checks
=========

``scripts/utilization.py`` reads the placed DEF and measures cells and
macros over the L-shaped core, taken from the rows. It fails when the figure
is more than 1 point from 46%.

``scripts/check_targets.py`` (``make targets``) holds the placed DEF, the
scan chain list and the layout settings to the rules of this document. It
prints one line for each target below and fails on any miss.

=============== ==============================================================
Target          Rule
=============== ==============================================================
utilization     as above, measured by the same function
notch           no cell, SRAM or signal pin overlaps the notch, and a hard
                placement blockage and obstructions on Metal1 to Metal5
                cover it
pin sides       pixels in on the west edge, pixels out on the notch's inner
                edges, every other signal on the south edge
macros          six SRAMs in R0 or MX only, line banks 0 and 1 level in the
                north row in R0, banks 2 and 3 level in the south row in MX,
                both rows below the notch, the DEM banks in the west arm
layers          signal pins and signal wires on Metal1 to Metal5 only, and
                the routing layer range of the settings within them
scan chains     seven chains on clk and one on reg_clk by the list and by
                tracing each flop's clock in the DEF, every flop a scan flop
                in exactly one chain, counts as listed, and no chain ending
                on a synchronizer's first stage
pin registers   every pixel, attitude, DEM and register-port pin within
                500 um of the nearest register behind it (section 4)
=============== ==============================================================

The script also prints the region of every unit (section 3) as information.

8. Clock tree
=============

The clock enters at the south edge below the gap between line banks 2 and
3. A root buffer at the pin and a repeater carry it up the gap to a hub in
the street. From the hub, legs with a repeater every 450 um feed five taps,
each at the centroid of its region's clock loads: the west and east halves
of the street (split at the gap), the west strip, the southeast strip and
the west arm. A separate branch from the hub clocks the six SRAMs. Each SRAM
has two clock pins on ``clk``, A_CLK and A_BIST_CLK, and both hang on the one
buffer of its bank, so that the functional and the BIST port share one
advance. The tree
builder works below each tap with a fanout of 8, building the gated nets
first, so that each tap's tree sees the delay behind its clock gates. A tap
with more loads than the fanout limit and no tree of its own gets a buffer
for each group of eight loads.

Registers that load under one condition are clocked through a clock gate
(sg13g2_slgcp_1, 30.8 um2) in place of a hold multiplexer on every bit
(14.6 um2 a bit on average in release 1.0). The smallest gated group is 8
bits. Eight loads fill one leaf of the tree, the fanout limit of the cell
library, so a gate of 8 or more flops stands in for a leaf buffer and adds no
level to the tree, while it removes about 117 um2 of multiplexers and the
clock power of every idle flop behind it. A narrower group would add a tree
sink and an enable path that ends one gate delay early in the cycle, for less
than half the saving. Groups whose load condition comes from an input port
keep their multiplexers, since that path already carries the input delay of
its interface. The 84 registers on ``reg_clk`` hang on one short net without
taps, and a gate there put the read-data port registers 0.59 ns behind the
others at the slow corner, against the 0.20 ns bound of the port registers,
so that clock has no gates.

The taps are balanced twice. The clock tree stage adds delay buffers ahead of
each early tap until the mean arrival below it meets the latest one, on
global-route estimates, and the SRAM branch aims 0.40 ns ahead of the
registers, which the read cycle gains and the address cycle, with several
nanoseconds to spare, gives up. Because the trees drifted by up to 0.3 ns
between that estimate and the routed design, the route stage balances every
tap and the SRAM branch again on extracted wires after detailed routing, by
whole delay buffers of about 0.10 ns each, routed in place. The own skew check
(``make clock-skew``) bounds the spread of register clock arrivals at 0.30 ns
and that of the port registers at 0.20 ns at each corner.

9. Spare cells and revision field
=================================

From release 1.4 the layout carries spare cells and a metal revision field,
so that a fault found after the masks are made can be fixed by a change of
the metal layers alone. The integration notes (section 10) give the
procedure of such a change. The outline, pins, pin order and macros stay
those of release 1.0.

9.1 Group
---------

A group is the smallest set of cells from which the usual late fixes can be
built by rewiring: a counter bit, an equality compare, a register field with
its enable, and one more input of a read multiplexer. The synthesized
netlist of release 1.4 is mostly two-input gates and and-or-invert cells
(8,376 A22OI, 3,781 NAND2, 3,746 O21AI, 2,805 NOR2, 2,349 A21OI and 2,312
XNOR2 among the 50,192 cells of the synthesis report), so the group follows
that mix. The table gives a
group's cells and the reason for each.

============ ================== ===== ============================================
Kind         Cell               Count Reason
============ ================== ===== ============================================
nand2        sg13g2_nand2_1     2     decode, enables, any two-input function
nor2         sg13g2_nor2_1      2     decode, enables, any two-input function
inv          sg13g2_inv_2       2     polarity, and a buffer of two stages
a21oi        sg13g2_a21oi_1     1     counter carry, set or clear term
o21ai        sg13g2_o21ai_1     1     the dual of A21OI
a22oi        sg13g2_a22oi_1     1     one bit of a two-way select, the
                                      commonest cell of the netlist
xnor2        sg13g2_xnor2_1     1     compare bit, counter sum
mux2         sg13g2_mux2_1      1     read multiplexer input, register hold
buf          sg13g2_buf_4       1     a rerouted net of several hundred um
flop         sg13g2_sdfrbpq_1   0 - 2 a register bit, scan flop with reset like
                                      every flop of the design (section 9.2)
diode        sg13g2_antennanp   2     antenna repair of a rerouted net, which a
                                      metal-only change cannot add
tie          sg13g2_tielo       4     26 to 28 tied inputs at the fanout limit
                                      of 8
============ ================== ===== ============================================

Every gate input and the D pin of each flop are tied low by the group's own
ties, and gate outputs and diodes are left open. A group is 18 to 20 cells
and 159.7 to 286.7 um2, placed as one block of three rows 28.3 um wide that
has room for two flops, so that every kind of a group lies within about
14 um of its centre. A flop that a change takes as an enabled register
builds its enable with the group's MUX2 on its own output, since no spare
clock gate is provided.

Spare flops are not spread like the gates, because a flop on the
free-running tree draws power in every cycle while a tied gate draws only
leakage. The first layout put two flops in each of the 143 groups. Sign-off
power at the workload then read 48.87 mW, 2.52 mW over release 1.3, of which
1.24 mW came from the 286 flops themselves (4.3 uW each) and 1.38 mW from the
clock tree that reached them, against the 1 mW that the release allows. The
grid groups therefore carry one flop in a checkerboard, every other group
along a row and a column, and the groups beside the control units and on
``reg_clk``, where a late register is most likely, carry two. That gives 78
flops and a rise of 0.79 mW (section 9.2). A point of the L lies at most
200 um from a checkerboard point, so the flops have a radius of 240 um of
their own.

9.2 Grid and keep-outs
----------------------

The groups stand on a grid of 200 um pitch over the rows of the L, starting
100 um inside the core's south-west corner. The diagonal of a grid cell is
283 um, so a point of the L is at most 141 um from a grid point, and the
radius within which every functional cell must find a spare of each kind is
150 um. Groups keep out of the following, so that the placement of the port,
capture and collar registers that sets F3, F4 and ``bank_to_tap`` is that of
release 1.3:

====================== =====================================================
Keep-out               Box
====================== =====================================================
macro halo             the SRAM plus 10 um on each side and 4 um at top and
                       bottom
pin edge               80 um in front of each SRAM pin edge, which holds the
                       capture rows and the collar strip (4 + 30 + 40 um)
bank channels          the 75.5 um gap between the banks of a row, and its
                       mouths 80 um into the street
blockages              the notch, and the keep-outs at its inner corner and
                       beside line bank 0
other groups           10 um around each group
====================== =====================================================

A grid point that falls in a keep-out moves to the nearest free place on the
rows within 170 um, searched in steps of two rows. The first layouts kept
groups out of the 150 um deep port strips along the west and south edges and
the notch, and moved them only 120 um. Cells at the pins then lay up to
269 um from a spare, and cells in front of the pin edges of line bank 1 and
DEM bank 1 up to 168 um and 154 um. Groups now stand inside the port strips, 100 um from the edge and
behind the rows of port registers, and the longer move brings a group to the
pin edge of every bank. The port strips therefore need no radius of their
own. The check still reports the 150 um band along the outline's pin edges
on its own line.

Extra groups stand beside the control units that a late change is most
likely to touch: the geometry unit, the register file, the pixel output and
the self-test sequencer, each at the median of its cells after the first
global placement. One group is on ``reg_clk``, among the register port's
flops, and its flops take that domain's clock and reset.

=============================================== ===============
Quantity                                        Value
=============================================== ===============
grid points in the L                            147
grid points without a free place within 170 um  9
groups on the grid                              138
groups beside control units and on reg_clk      5
groups                                          143
spare cells                                     2,652
spare flops (68 on the grid, 10 in the rest)    78
spare cell area                                 0.0278 mm2
utilization over the L, placed (1.3 / 1.4)      46.16% / 46.63%
share of the spare cells                        0.48 points
largest distance to a spare gate / flop         147 / 223 um
=============================================== ===============

9.3 Insertion and holding
-------------------------

The groups are created by ``flow/spare_cells.tcl`` after the first global
placement, which follows the tie repair, and stand fixed (FIRM) from then on,
so the incremental placement flows around them. The tie repair gives every
tie load its own cell and removes a tie that is not held, so a group made
before it would lose its ties. Gates, diodes and ties are held (dont_touch)
as soon as they are placed. The flops stay free until the scan stitch, the
scan-enable tree, the clock tree and the hold and removal repairs of the
capture mode have connected them, because a held cell refuses these edits.
They are held at the end of that repair stage. Each spare flop is a sink of
its domain's free-running tree, takes the reset net of the nearest
functional flop with the domain's synchronized reset, and is stitched into
the chains by location with its D tied low. The chains stay seven on clk of
equal length and one on reg_clk.

9.4 Revision field
------------------

The eight low bits of the ID register come from ``revision_cells``, one tie
cell a bit, with the opposite tie cell beside each, unconnected. The 16
cells and their nets are held from synthesis on and from the floorplan stage
on, ahead of the tie repair at placement. After the first global placement
they are moved to the free place nearest the median of the read
multiplexer's gates that take the bits, two rows of eight pairs, and fixed
there. A metal-only change rewrites a bit by moving the bit's net from one
cell of its pair to the other.

9.5 Check
---------

``scripts/spare_check.py`` (``make spare-check`` on the routed layout,
``make spare-check-place`` on the placed one) reports the inventory by kind
and, for every functional standard cell, the distance to the nearest spare of
each kind. It fails when a cell has none within the radius, when a spare
output drives a functional pin, when a spare flop is out of its chain, off
its domain's free-running tree or off its reset, when a spare cell's master
or place differs between placement and routing, or when a revision bit does
not come from its own tie cell with the opposite cell present and
unconnected. ``make spare-check-fails`` shows it failing on a layout with
group 048 removed and on one whose revision bits 1 and 2 share a tie.
