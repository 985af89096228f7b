.. ===========================================================================
.. 05_back_end.rst -- clock tree, routing and finish of run 04
.. ===========================================================================

=================================================
Runs 05 to 07: clock tree, routing and finish
=================================================

The back end ran on the placed design of run 04 with ``make cts route finish
gds views``: the planned clock trunk with trees below it and repair at both
corners (run 05), global and detailed routing (run 06), and fill, extraction
and the hand-off views (run 07). Two decisions of these runs have records of
their own: the clock branch balance (Clock trunk and branch balance) and the
global-route reserve (Global-route reserve and overflow).

1. Timing
=========

The final figures below come from the extracted layout, one row per mode and
corner, with both corners' parasitics read into the session.

====== ====== ============ ========= ============
Mode   Corner Setup WNS ns Setup TNS Hold WNS ns
====== ====== ============ ========= ============
func   slow   1.352        0.000     0.187
func   fast   3.521        0.000     0.061
shift  slow   2.704        0.000     0.262
shift  fast   6.975        0.000     0.083
====== ====== ============ ========= ============

The worst setup path runs inside the resampler's vertical pass
(``row_weights`` to ``column``). The read-data paths have room at the slow
corner: 1.63 ns in the SRAM access cycle (F4), 5.45 ns in ``bank_to_tap``
(F5) and 3.56 ns on the SRAM address and enables (F3). Hold at the SRAM
inputs is 0.187 ns slow and 0.061 ns fast.

2. Clock tree
=============

The project's skew script read the routed design as follows (arrival midway
between early and late edge, derates included).

======= ====== ========= ============ ============ ============ =============
Clock   Corner Registers Insertion ns Skew ns      Port regs ns SRAM early ns
======= ====== ========= ============ ============ ============ =============
clk     slow   9,832     2.23 to 2.40 0.169        0.074        0.268
clk     fast   9,832     0.97 to 1.05 0.083        0.032        0.126
reg_clk slow   84        0.35         0.004        0.002
reg_clk fast   84        0.15         0.002        0.001
======= ====== ========= ============ ============ ============ =============

"Port regs" is the largest distance of a port register from the clock's mean
arrival, held to 0.20 ns. Skew is held to 0.30 ns. The largest slew at a
clock pin is 0.095 ns slow and 0.043 ns fast. The check failed as it must
with bounds of 0.10 and 0.05 ns.

3. Layout
=========

The table gives the layout figures of each stage.

============================== =========== =========== ===========
Figure                         Clock tree  Route       Final
============================== =========== =========== ===========
Cells (no fill)                63,801      65,015      65,015
Cell area, mm2                 1.175       1.189       1.189
Utilization over the L, %      47.46       47.70       47.70
Global-route overflow, tracks              0
Router violations                          0           0
Antenna violations                         0           0
Run time, s                    44          14          8
============================== =========== =========== ===========

Buffers at 288 ports, the trunk with its balance buffers and the trees raised
utilization by 1.3 points over the placement's 46.15%. The GDS merge took
10 s and the views 7 s.

4. Sign-off checks
==================

The sign-off command ran the groups placement, macros, grid, routing,
antenna, slack, clocks, electrical, constrained, exceptions, parasitics and
sdc on the final DEF. All passed but sdc, whose two failures are the scan
ports in the functional mode::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The constraints give the scan ports a functional budget that the limits
list only for the shift mode. Its sign-off figures were setup slack 1.327 ns
and hold slack 0.073 ns. The first pass of these checks also failed
``port_buffers`` at 154 ports; the clock-tree stage now buffers every port,
and setup repair keeps those buffers.

5. DRC
======

The sign-off command's drc check ran on the GDS from the merge, with the
kit's main and extra rules. Of its decks, the front-end, back-end, wells and
four of six extra-rule parts finished with no marker. Two extra-rule parts
(``extra0``, ``extra4``) were still running after 1 h 45 min, so the drc
check has no verdict yet, and LVS was not run.

6. Open
=======

Power and IR drop were not part of these checks. Both corners' SPEF files
come from one extraction, since the kit's rules hold one model; sign-off
extracts its own. Hold at the SRAM inputs stands at 0.061 ns at the fast
corner after routing, under the 0.1 ns that the earlier stages aim at.
