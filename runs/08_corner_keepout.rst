.. ===========================================================================
.. 08_corner_keepout.rst -- one track over at the corner of bank 0
.. ===========================================================================

=======================================
Run 08: one track over beside the banks
=======================================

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

The floorplan now puts a soft placement blockage of 40 um along the whole
west edge of bank 0, corners included, so only repair buffers may stand
there. That cleared the southwest corner, but the next rebuild (with the scan
ports timed in function mode, which moved the placement) left one track over
at the northwest corner of the same bank, and with the edge blocked, one at
the southwest corner of DEM bank 0. Each time the edge exceeded only the
capacity reduced by the router's 5% reserve, with physical tracks free, and
the first full route of the same design had no overflow. Routing the whole
design once more after the incremental repair changed nothing. The reserve
was then set to zero on every layer: the die uses about 12% of its tracks,
and the reserve only serves the detailed router on dense dies.

The table compares the runs (global route after repair).

=============================== ========== ========== ========== ==========
Figure                          07b        08a        08b        08c
=============================== ========== ========== ========== ==========
Edge keep-out at bank 0         none       corner     edge       edge
Reserve on Metal2 to Metal5     0.05       0.05       0.05       0
Overflow, tracks                1          1          1          0
Tightest gcell (um)             547, 893   547, 1210  245, 1498
Overflow among the banks        1          0          0          0
Setup WNS at global route, ns   1.275      1.248      1.142      0.871
=============================== ========== ========== ========== ==========

Run 08a already carried the function-mode scan budgets, whose new
scan-output paths account for the lower setup figures. Detailed routing of
run 08c ran to the end; the whole sign-off of that layout is in the runs
table and its excerpt.
