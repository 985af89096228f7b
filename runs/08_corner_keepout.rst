.. ===========================================================================
.. 08_corner_keepout.rst -- one track over at the corner of bank 0
.. ===========================================================================

======================================
Run 08: one track over at bank 0
======================================

1. Failure
==========

The clean rebuild after the last RTL changes (the output marks qualified by
valid, constant packing slices) placed the cells a little differently, and
the route stage stopped before detailed routing, as its rule requires::

    [INFO GRT-9011] Tightest area (547.2, 892.8) (576.0, 921.6) um: 118% of
      what detailed routing can fill; 0.1% of the die is above 100%.
    global route: overflow 1 tracks, 1 among the banks, setup 1.275 ns
    Error: global route not ready for detailed routing: overflow 1

2. Cause and fix
================

The gcell is the southwest corner of line bank 0. The wires from the west
end of the street to the geometry in the west arm turn north there, beside
the TopMetal1 strap 9 um west of the bank, whose via stack down to Metal1
takes the Metal2 to Metal4 tracks of that column. The earlier record on the
global-route reserve saw the same corner over by one track on another
placement. The placer had filled the corner with cells, whose pins add to
the demand.

The floorplan now puts a soft placement blockage of 40 um on each side of
that corner, west of the bank and across its lower edge, so only repair
buffers may stand there. The table compares the two runs.

=============================== ========== ==========
Figure                          Run 07b    Run 08
=============================== ========== ==========
Global-route overflow, tracks   1          0
Overflow among the banks        1          0
Setup WNS at global route, ns   1.275      1.366
Hold WNS at global route, ns    0.100      0.102
Utilization over the L, %       46.17      46.17
=============================== ========== ==========

Detailed routing then ran to the end, and the sign-off run of this layout is
recorded in the sign-off excerpt of the runs table.
