.. ===========================================================================
.. 25_bank_to_tap_group.rst -- window registers in the bank_to_tap group
.. ===========================================================================

==================================================
Runs 25: window registers in the bank_to_tap group
==================================================

The ``bank_to_tap`` path group holds the F5 stage, the line banks' read data
on their way over the longest wires to the tap registers. It ran from the
capture registers' clock pins to the tap registers' data pins. The column
select of ``rtl/tap_network.sv`` feeds each tap register from the bank's
capture register or from its two-word window (``window_word``), which loads
from the capture register under a clock gate of its own. The read data
therefore reach the tap registers by two routes, and the route through the
window registers was timed in the ``clk`` group alone, with no place in the
group's report.

1. Change
=========

The group now also starts at ``u_tap_network.window_word*/CLK`` and ends at
``u_tap_network.window_word*/D``. The three mode files share it through the
common file, and ``flow/handoff_sdc.tcl`` writes it into the hand-off SDC of
each mode. A path group changes no cell and no timing arc, so the layout
stays as it was: the rebuilt GDS of release 1.4 and of revision 0x02 kept
their release checksums (``764794e7...`` and ``5a2dbf04...``), and the LEF,
Liberty and pin order of both revisions came out byte-identical to the
committed views. Only the three hand-off SDC files of each revision
changed.

2. Check
========

``make bank-to-tap-check`` (1.4) and ``make eco-bank-to-tap-check``
(revision 0x02) time the routed layout with its own parasitics, one mode
and corner per session, and count the setup endpoints of each leg over every
group and in ``bank_to_tap`` alone. A leg passes only if both counts are
equal and not zero. ``make bank-to-tap-check-fails`` runs the same check
under a copy of the constraints with the old group and passes only if the
check fails on both window legs. It failed as expected on the 1.4 layout
(func, slow corner)::

    LEG func    slow  capture/CLK -> tap_reg/D             256 of   256 endpoints in bank_to_tap, worst 5.173 ns
    LEG func    slow  capture/CLK -> window_word/D           0 of   256 endpoints in bank_to_tap, worst - ns
    CHECK FAIL: capture/CLK -> window_word/D: 0 of 256 endpoints in bank_to_tap
    LEG func    slow  window_word/CLK -> tap_reg/D           0 of   256 endpoints in bank_to_tap, worst - ns
    CHECK FAIL: window_word/CLK -> tap_reg/D: 0 of 256 endpoints in bank_to_tap
    BANK_TO_TAP FAULT: caught

``scripts/worst_paths.tcl`` adds the worst path of each leg (``leg_direct``,
``leg_window_in``, ``leg_window_out``) and the worst SRAM read into the
capture registers (``capture_f4``, F4), which the ``clk`` group holds.

3. Results
==========

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder of a
clean clone of 1006403 (2 h 40 min). It rebuilt both revisions, passed every
own check of both, the new ones included, and ended ``SIGNOFF PASS
monoceros_gc: 30 passed`` for release 1.4 and ``SIGNOFF PASS
monoceros_gc_eco: 31 passed`` for revision 0x02 (``record`` not applicable
in a recording run). Both GDS kept their release checksums, and the
sign-off figures equal those recorded for release 1.4.1 in every digit that
``runs/signoff.csv`` keeps.

The check's worst setup slack of each leg is listed below for each
revision, at both corners in ``func``. In ``shift`` and ``capture`` each
value is 30 ns larger, since the clocks run at 40 ns.

============================== ============ ============ ============ ============
Leg (256 endpoints each)       1.4 slow     1.4 fast     0x02 slow    0x02 fast
============================== ============ ============ ============ ============
capture -> tap_reg             +5.173       +8.095       +5.163       +8.090
capture -> window_word         +7.145       +8.765       +7.135       +8.760
window_word -> tap_reg         +6.399       +8.522       +6.399       +8.522
============================== ============ ============ ============ ============

The group's worst setup slack therefore stays that of the direct leg,
+5.163 ns on revision 0x02 at the slow corner. Its worst hold slack moves
from the direct leg (+0.403 ns) to the leg into the window registers
(+0.237 ns at the fast corner, both revisions), which the block's hold slack
of +0.090 ns already covered. No path of the group is negative, so no ECO
was needed. The SRAM read into the capture registers (F4), which the
``clk`` group holds, has +1.565 ns on revision 0x02 and +1.564 ns on 1.4 at
the slow corner. ``runs/signoff/worst_paths.txt`` (1.4) and
``runs/signoff/worst_paths_0x02.txt`` were written from that build after its
checkout had moved to 2f7f161, which changes no input of the flow, and so
name that commit.

============================== ===================== =====================
Figure                         Before                After
============================== ===================== =====================
Endpoints in bank_to_tap       256                   768
Window legs in the group       0 of 512 endpoints    512 of 512 endpoints
Group setup slack, 0x02 slow   +5.163 ns (direct)    +5.163 ns (direct)
Group hold slack, fast         +0.403 ns             +0.237 ns
Layout, GDS checksums          764794e7, 5a2dbf04    unchanged
============================== ===================== =====================

4. Release runs
===============

The release runs were made from checkout cbf8ba1 on the same build, one at
a time. Both ended with nothing open::

    SIGNOFF PASS monoceros_gc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS monoceros_gc_eco: 32 passed; not applicable: levels, faults

``runs/signoff/run13_release_excerpt.txt`` lists each check and the main
figures of both runs, and the bytes and SHA-256 of the files kept in the
build. The GDS, SPEF, netlists and DEF of both revisions have the checksums
of release 1.4.1 (``runs/signoff/run11_release_excerpt.txt``).
