.. ===========================================================================
.. 15_views_check.rst -- views comparison and outline at 46%
.. ===========================================================================

=============================================
Runs 15: views comparison, outline at 46%
=============================================

1. Views comparison
===================

The abstract and pin order of release 1.0 are kept in ``runs/release_1.0``,
because ``views/`` is rebuilt for every release. ``scripts/compare_views.py``
reads a new abstract and pin order and holds them to that reference.
``make compare-views`` runs it on ``build/views`` after the views and the
pin order are built, and ``make own-checks`` includes it.

The items compared are listed below. Every difference is printed on a line
of its own.

========================= ====================================================
Item                      Rule
========================= ====================================================
macro                     name, CLASS, FOREIGN, ORIGIN, SIZE and SYMMETRY
                          unchanged
pins                      no pin added, removed or renamed
pin attributes            DIRECTION, USE and SHAPE unchanged
pin shapes                layer and coordinates of every RECT, POLYGON and
                          VIA equal as numbers, signal and supply pins alike
notch                     obstructions clipped to the notch (northeast
                          quarter of SIZE) equal on every layer, no pin shape
                          over the notch, and the same pins along its inner
                          edges (within 1 um)
pin order                 die and notch line, and edge, order, direction,
                          layer and position of every pin equal
consistency               the new pin order lists exactly the new abstract's
                          signal pins
========================= ====================================================

Obstructions inside the L but outside the notch follow the routing and are
not compared. Neither are the antenna figures of the pins. The script
prints both as not compared. A missing file or a line that cannot be read
ends the script with exit code 2, a difference with exit code 1.

2. Runs
=======

The release 1.0 views in the release build were compared with the reference
and passed, as did the committed ``views/``::

    $ python3 scripts/compare_views.py runs/release_1.0 RELEASE_1_0_BUILD/views
    not compared: obstructions inside the L outside the notch (20583 rectangles in the reference, 20583 in the new view) and the pins' antenna figures
    VIEWS PASS: 336 pins (2 supply) with 412 shapes (78 supply), 68 pins on the notch's inner edges, 0 obstructions over the notch, 334 pin-order rows compared with runs/release_1.0

``RELEASE_1_0_BUILD`` stands for the build folder of the release 1.0 run.
Bad inputs were made from copies of the release views in
``build/h_views``, each with one change, and compared with
``python3 scripts/compare_views.py runs/release_1.0 build/h_views/NAME``.
The table gives each change and the result.

=========== ===================================================== ==== ======
Input       Change                                                Exit Lines
=========== ===================================================== ==== ======
moved       pix_out_data[5] moved 0.48 um east, abstract and pin  1    3
            order
size        SIZE 2850 BY 2840                                     1    33
layer       dem_data[9] on Metal4 in place of Metal2              1    2
dropped     reg_ack removed from abstract and pin order           1    2
notch       one Metal1 obstruction extended to the top of the     1    1
            notch
supply      one VDD strap of TopMetal1 shortened by 0.36 um       1    2
swapped     pix_out_sol and pix_out_block exchanged in the pin    1    4
            order
orderonly   reg_ack removed from the pin order alone              1    2
direction   pix_out_ready given DIRECTION OUTPUT                  1    1
missing     no pin order file                                     2    1
garbled     one coordinate written as 429.2x                      2    1
unread      one pin-order row cut short                           2    1
=========== ===================================================== ==== ======

Some of the lines printed are shown below::

    DIFF  pin pix_out_data[5]: Metal2 RECT 1472.7 1418.75 1472.9 1419.75 only in the reference
    DIFF  pin pix_out_data[5]: Metal2 RECT 1473.18 1418.75 1473.38 1419.75 only in the new view
    DIFF  pin order pix_out_data[5]: x_um 1472.80 in the reference, 1473.28 in the new view
    VIEWS FAIL: 3 differences in 336 pins (2 supply) with 412 shapes (78 supply), ...

    DIFF  macro SIZE: 2840 2840 in the reference, 2850 2840 in the new view
    DIFF  notch edge: pin pix_out_data[32] no longer on the notch's inner edges

    DIFF  pin dem_data[9]: Metal2 RECT 93.02 0 93.22 0.72 only in the reference
    DIFF  pin dem_data[9]: Metal4 RECT 93.02 0 93.22 0.72 only in the new view

    DIFF  pin reg_ack: removed
    DIFF  pin order reg_ack: removed

    DIFF  obstruction over the notch: Metal1 RECT 2244.48 1420 2820 2820 only in the new view

    DIFF  pin VDD: TopMetal1 RECT 2807.56 22.46 2811.56 1418.36 only in the reference
    DIFF  pin VDD: TopMetal1 RECT 2807.56 22.46 2811.56 1418 only in the new view

    DIFF  new views: signal pin reg_ack of the abstract is missing from the pin order

    VIEWS ERROR: build/h_views/missing/pin_order.txt: no such file
    VIEWS ERROR: build/h_views/garbled/monoceros_gc.lef, line 25: '429.2x' is not a number

The SIZE change also moves the notch's west edge by 5 um, so the 32 pins on
that edge are reported as off the notch's inner edges.

``make compare-views`` itself was run only as a dry run (``make -n``),
which showed the views, the pin order and then the comparison, so that the
working build was left as it was. Its views, written before the release
layout, were compared directly and gave 892 differences. The abstract of release 1.0 holds rectangles alone, so the
branches for polygons, vias and a change in the grouping of a pin's ports
were not exercised.

3. Outline at 46% utilization
=============================

Utilization is counted as the area of standard cells and SRAMs over the
area of the rows of the L (floorplan description, sections 1 and 7). The
SRAM halos lie inside the rows' area and add nothing to the cells, so only
the area of the six SRAMs enters the formula. The figures of release 1.0,
measured on its placed design, are listed below.

================================================== =====================
Figure                                             Release 1.0
================================================== =====================
side of the bounding box, S                        2,840 um
L by the floorplan formula, (S - 40)^2 - (S/2)^2   5,823,600 um2
area of the rows over the L                        5,813,040 um2
lost to row snapping, d                            10,560 um2
placed standard cells, without fill and decap, C   1,100,922 um2
placed standard cells, count                       61,801
standard cells after synthesis                     896,136 um2
placed over synthesized cell area                  1.229
six SRAMs of 784.48 um x 336.46 um, M              1,583,677 um2
utilization                                        46.18%
================================================== =====================

For a placed standard-cell area C (um2), the rows must cover
A = (C + M) / 0.46. Setting (S-40)^2 - (S/2)^2 = A + d and solving the
quadratic for S gives::

    S = (80 + sqrt(1600 + 3 (A + d))) / 1.5        S in um, A and d in um2

With the cells of release 1.0 this gives A = 5,836,084 um2 and
S = 2,845.5 um. The rows at S = 2,846 um cover 5,835,664 um2, which gives
46.00%, against 46.18% at 2,840 um. The snapping loss d varies between
about 10,600 and 15,900 um2 with S, which moves S by less than 1.5 um. Where
only a synthesized area is known, it can be scaled by 1.229 as in release
1.0.

The formula holds for S of at least 2,523 um. Below that, the north row of
line banks (top at 1,237.2 um, with its 4 um halo) no longer fits under the
core edge of the notch at S/2 - 20.

4. Release 1.1
==============

On the layout of commit 47d637f, whose edge pins are placed from the pin
order of release 1.0, ``make compare-views`` passed::

    VIEWS PASS: 336 pins (2 supply) with 412 shapes (78 supply), 68 pins on the notch's inner edges, 0 obstructions over the notch, 334 pin-order rows compared with runs/release_1.0

The first layout with the clock gates, whose pins the placer had still set
inside their edge regions, had failed with 202 differences (Runs 16,
section 5).

The placed design of release 1.1 holds 57,767 standard cells of 1,074,297
um2, 26,625 um2 less than release 1.0, and fills 45.72% of the rows at the
fixed outline of 2,840 um. The formula of section 3 gives A = 5,778,204 um2
and S = 2,831.7 um, so an outline of 2,832 um would start a derivative of
this netlist at 46%.
