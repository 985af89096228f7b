.. ===========================================================================
.. route_layer_adjustment.rst -- global-route reserve and overflow
.. ===========================================================================

====================================
Global-route reserve and overflow
====================================

1. Heavy reserve
================

Global routing first held back the capacity that suits a dense IHP block at
size: 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5. On the
routed clock-tree database it overflowed, so detailed routing was not
started::

    Metal2          373545        103263           27.64%             0 /  3 / 53
    Metal3          691258        153823           22.25%             1 /  0 /  4
    Metal4          911082        198199           21.75%             0 /  1 / 16
    [INFO GRT-9010] 62 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks.

The overflowing edges lie outside the street. Most sit at the southwest
corner of bank 0 (x 540 to 590 um, y 885 to 915 um), where a TopMetal1 strap
9 um west of the bank drops a via stack to Metal1 at every row and takes the
Metal2 to Metal4 tracks under it. Wires from the register file at the west
end of the street to the geometry in the west arm turn north exactly there.
The others lie along the west edge of DEM bank 0 and at the notch's inner
corner, where four output pins share one gcell.

2. Platform reserve
===================

The heavy reserve exists to shorten detailed routing on crowded dies. This
die is under 30% used on every layer, and its detailed route takes seconds,
so the reserve was set back to the platform's 0.05 on every layer. The table
compares the two on the same database.

=============================== ============ ============
Figure                          0.65 to 0.15 0.05
=============================== ============ ============
Overflow, tracks                73           0
Overflow among the banks        0            0
Edges over capacity             62           0
Setup WNS at global route, ns   1.27         1.32
Hold WNS at global route, ns    0.04         0.04
=============================== ============ ============

With 0.05 the route stage's own judgement read zero overflow, both over the
die and among the banks, after the repairs on global routes. Detailed
routing then ended with no violations in 4.3 s, and the antenna check found
no net over its ratio.

3. Open
=======

On a copy of an earlier placement of the same netlist, 0.05 still left one
track over at the same corner of bank 0 (capacity 10, usage 11), and only a
reserve of zero cleared it. The corner stays the tightest place of the die,
and a placement change can bring the overflow back; the route stage then
stops before detailed routing. A wider keep-out at the SRAM corners, or
fewer stacked vias from TopMetal1 beside the macros, would remove the cause.

4. Later
========

Runs 11 removed the cause: the rail via stacks are kept out of a band beside
every SRAM edge and narrowed to one cut, and the platform's reserve of 0.05
is restored on Metal2 to Metal5 with no overflow on two placements.
