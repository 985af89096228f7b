.. ===========================================================================
.. 09_signoff.rst -- whole sign-off runs of the routed block
.. ===========================================================================

================================
Runs 09: whole sign-off
================================

1. First run
============

The first clean rebuild to GDS (flow of commit beb4ebd) went through the
project's own checks and the whole sign-off command. Every check passed but
three::

    FAIL  constrained  17 of 19 items passed
          fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0] ...
    FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 11 exceptions match no path in any mode:
          set_false_path at constraints/monoceros_gc.common.sdc:102, ...:103
    ERROR record       runs/signoff.csv has no row for monoceros_gc

In function mode the scan ports carried false paths, which case analysis
had already made empty, and then no delay. The scan ports now carry the
stream ports' 4.5 ns budget in function mode, stated in the configuration
beside the locked shift budgets, and the run records its figures.

2. Second run
=============

The rebuild for the new constraints moved the placement and needed the two
routing fixes of run 08 and a clock trunk without the empty southeast tap.
The sign-off run of that layout (commit 1b6d3f8, with ``--record``) ended::

    SIGNOFF PASS monoceros_gc: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The main figures are below, from the command's report. Slack is in ns.

=================================== ============= =============
Figure                              func          shift
=================================== ============= =============
Setup slack, slow corner            1.009         1.649
Setup slack, fast corner            3.485
Hold slack, slow corner             0.279         0.280
Hold slack, fast corner             0.092         0.092
=================================== ============= =============

The table lists the other figures.

=================================== ===========================
Figure                              Value
=================================== ===========================
Cells after synthesis               53,757
Placed cells                        64,503
Registers                           9,916
Clock skew, latency                 0.228 ns, 2.42 ns
Port register spread                0.092 ns
Clock-pin slew (typical)            54 ps
Power at the sustained workload     51.7 mW (typical)
Static IR drop                      0.05% (0.63 mV)
DRC markers, router violations      0, 0
LVS                                 clean (SRAMs as black boxes)
Line and branch coverage            99.2%, 98.9%
Mutants caught, all and control     90%, 90%
=================================== ===========================

3. Not checked
==============

The kit's extra DRC rules were left out, as a release of this size does;
the main rules ran in full and density was not checked. The static drop is
fed over every TopMetal1 pin shape, as the chip's TopMetal2 grid will feed
them, and so shows the block's own share only. Equivalence with the RTL
rests on random cycles for 363 of 31,534 compare points in the attitude
filter's digit-serial products.

4. Congestion map
=================

``runs/monoceros_gc_congestion.png`` is the congestion heat map of the
clocked design of this run, from OpenROAD's global router with the route
stage's layers and zero reserve (``make congestion-picture``). It is drawn
by another router than the flow's, so its hot spots are indicative: the
street, the west strip where the street's wires turn north, and the west
edge of bank 0. The flow's own global route of the same design ended with no
overflow on the die and none between the strip banks.
