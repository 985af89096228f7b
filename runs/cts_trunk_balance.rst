.. ===========================================================================
.. cts_trunk_balance.rst -- clock trunk and branch balance
.. ===========================================================================

==============================
Clock trunk and branch balance
==============================

1. Trunk as planned
===================

The clock enters at the south edge below the gap between banks 2 and 3. A
root buffer at the pin and one repeater carry it up the gap to a hub in the
street. From the hub, legs with repeaters every 450 um feed four taps, one at
the centroid of each region's clock loads (street, west strip, southeast
strip, west arm), and an SRAM branch. The tree builder works below the taps
with a fanout of 8. The southeast tap serves only three clock gates in this
placement, since the attitude filter and register port were placed in the
west strip.

The first build ran the tree builder once over the tap nets and the 155 gated
nets together. Each tap's tree came out balanced on its own, but the gated
branches were not balanced against the free ones, and the legs were not
balanced against each other. The tap report of that build (slow corner, late
arrival, placement estimates) read::

    TAP clk_tap_street      in  0.604  sinks  4321   1.689 ..  2.687
    TAP clk_tap_west_strip  in  0.998  sinks  2632   1.857 ..  2.727
    TAP clk_tap_west_arm    in  1.382  sinks  2877   2.211 ..  3.168

Before repair, 742 ends missed hold (WNS -0.872 ns, TNS -77.9 ns), and hold
repair inserted 1,784 buffers.

2. Gated nets first, then branch balance
========================================

The gated nets are now built in a first call, so that the second call on the
tap nets sees the delay behind each clock gate. The spread below each tap
fell to 0.08 to 0.12 ns, with the legs still 0.8 ns apart (street 2.16 to
2.28 ns, west arm 2.85 to 2.97 ns). Each early branch then gets buffers at its
tap until the mean arrival below it meets that of the latest branch, within
0.04 ns. The SRAM branches aim 0.40 ns ahead of the registers.

This balance was first read on placement estimates, which priced the long
legs too slow. After routing, the west arm came out earliest and the street
latest (branch means 2.343 and 2.616 ns), and the skew check failed::

    SKEW slow  clk      registers    9832    2.277    2.488    2.665    0.389    0.300 FAIL
    SKEW slow  clk      ports         881    2.277    2.421    2.665    0.211    0.200 FAIL

The branches are now balanced on a global route made for the estimate alone.
The table gives the routed figures of both builds, from the project's skew
script at the slow corner (arrival midway between early and late).

============================== ============ =============
Figure                         Placement    Global route
============================== ============ =============
Register skew, ns              0.389        0.206
Port registers off mean, ns    0.211        0.118
SRAM advance, ns               0.414        0.325
Setup WNS, slow, ns            1.444        1.359
Hold WNS, fast, ns             0.072        0.069
============================== ============ =============

At the fast corner the skew is 0.077 ns and the port registers lie within
0.025 ns of the mean. For comparison, the tree builder alone on the whole
clock (no trunk) gave a latency of 1.87 to 2.00 ns with 1,737 buffers on 9 to
12 levels, against about 2.4 ns with the trunk. The trunk costs 0.4 ns of
insertion delay, which the port budgets do not see, since they count from
the mean arrival.

3. Open
=======

The branch targets follow the global route's estimate, so the routed branches
still differ by up to 0.1 ns. The first two builds ran on a copy of an
earlier placement of the same netlist; the figures of section 2 are from the
flow's own placement. The clock-pin slew was read (0.081 ns slow, 0.037 ns
fast) but not held to a bound, since the constraints set none on clock paths.
