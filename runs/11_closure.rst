.. ===========================================================================
.. 11_closure.rst -- route margin, port pins and clock balance
.. ===========================================================================

=====================================================
Runs 11: route margin, pins by their logic, closure
=====================================================

1. Route margin at its cause
============================

Runs 08 cleared one track of overflow at the corners of line bank 0 and DEM
bank 0 by setting the router's reserve to zero. The cause lay in the grid.
Every TopMetal1 strap dropped a stack of 1 x 10 cuts with 4 um wide metal
down to each Metal1 rail, so a strap beside an SRAM's vertical edge walled
off about ten Metal2 and ten Metal4 tracks at every row, exactly where the
street's wires turn into the arms.

The reserve went back to the platform's 0.05 on Metal2 to Metal5, and the
grid was changed in two steps, each judged at global route on the same
netlist and floorplan.

========================================== ======== ======== ========
Figure                                     11a      11b      11c
========================================== ======== ======== ========
Stacks kept out of 30 um beside SRAM edges yes      yes      yes
Rail stack on Metal2 to Metal4             1 x 10,  1 x 2,   1 cut,
                                           4 um     4 um     minimum
Overflow after repair, tracks              3        0        0
Overflow between the banks, tracks         0        0        0
Setup WNS at global route, ns              1.191    1.198    1.208
========================================== ======== ======== ========

In run 11a the overflow moved from bank 0 to the west side of DEM bank 0
(x 237 to 281 um, y 1,512 to 1,541 um), three vertical edges of capacity 10
to 12 used one track over, under a strap 40 to 80 um from the bank, outside
the band. The narrow stacks of runs 11b and 11c cleared it. The channels
between the banks of a row also lost their rows, so no cell or rail stands
in them. With one cut of minimum-width metal, each of the 14,104 rail stacks
takes 0.2 um of Metal2 to Metal4 in place of 4 um.

2. Pins by their logic
======================

The attitude and register-port pins moved from the south edge below the
southeast strip to the south edge below the west strip, east of the DEM
pins (floorplan description, section 4). The target script's new check of
the distance from each pin to the nearest register behind it read as below.

============================ ============ ============ ============
Interface, largest distance  run 09       11c          11d
============================ ============ ============ ============
pixels in                    1,216 um     703 um       312 um
attitude                     2,008 um     451 um       193 um
DEM                          1,475 um     2,109 um     354 um
register port                524 um       within 500   406 um
verdict at a 500 um bound    FAIL         FAIL         PASS
============================ ============ ============ ============

Moving the pins was not enough, since the placer pulled each port's input
FIFO towards the SRAMs. Run 11d holds the registers behind each interface's
pins in an inclusive region 150 um deep inside them, which brought every
interface within the bound. Routing stayed clean (overflow 0, setup WNS
+1.177 ns at global route), and this placement differs from that of run
11c, so the margin of section 1 held on two placements.

The table gives the tightest gcell of each region on both placements, as
the route stage reports it after its repairs. Usage counts the tracks that
grid shapes take, and gcells that an SRAM or the notch touches are left out.

=================== ========================= =========================
Region              11c (no port regions)     11d (port regions)
=================== ========================= =========================
die                 Metal5 18 of 18 (309, 1462) Metal5 18 of 18 (576, 857)
street              Metal5 17 of 17           Metal5 18 of 18
gap, south row      Metal5 6 of 17            Metal2 6 of 15
gap, north row      Metal4 5 of 15            Metal2 13 of 15
line bank 0 corners 0.53 to 0.88              0.71 to 1.00
line bank 1 corners 0.47 to 0.88              0.53 to 0.88
line bank 2 corners 0.59 to 0.88              0.59 to 1.00
line bank 3 corners 0.47 to 0.88              0.53 to 0.65
DEM bank 0 corners  0.65 to 1.00              0.76 to 1.00
DEM bank 1 corners  0.53 to 0.61              0.53 to 0.59
=================== ========================= =========================

No gcell exceeds its capacity on either placement. The fullest gcells are
Metal5 at the west end of the street and the west side of DEM bank 0, where
the street's and the DEM stream's wires turn north.

3. Clock skew
=============

The first sign-off rebuild of run 11d (commit f5d0ff2) stopped in the
project's own checks::

    SKEW slow  clk      registers    9832    2.215    2.392    2.557    0.341    0.300 FAIL

The clock tree stage balances its five taps on estimates, and the routed
west arm came out about 0.2 ns ahead of the street although the stage had
balanced them. The estimates of the trunk matched the routed one within
50 ps once the layout tool's estimates followed the extraction rules, but
the trees below the taps still drifted by up to 0.3 ns between the balance
and the routed design. The fixes, in order of effect:

* After detailed routing, each tap and SRAM branch is balanced again on
  extracted wires by whole delay buffers at its input, routed in place, in
  up to two rounds.
* The street, 1.6 mm long, gets a tap for each half.
* Slew repair comes before the balance, and the tree buffers and gates are
  held through timing repair.
* The layout tool's estimates follow the kit's extraction rules (a hook in
  ``tools/``).

=========================== ========= ========= ========= =========
Figure                      f5d0ff2   split     +rules    final
=========================== ========= ========= ========= =========
register skew, slow, ns     0.341     0.366     0.316     0.220
register skew, fast, ns     -         -         -         0.081
port registers off mean, ns 0.105     0.121     0.173     0.070
setup WNS at global route   1.177     1.300     1.058     0.771
=========================== ========= ========= ========= =========

The extra clock delay on the early branches costs setup margin on paths
that leave them; after routing the worst (the attitude filter's
multiply-accumulate) keeps +0.71 ns. The skew check stopped at the slow
corner in the first rebuild, so its fast figure was not read.

4. Whole sign-off
=================

Two further rebuilds followed. The sign-off run of commit 37300ae failed two
checks (placement: 44 hold buffers inside the port regions; electrical: the
southeast tap driving 16 flops, since the tree builder leaves a net of few
sinks unbuffered). The regions are now dissolved once the cells are legal,
and a tap with more loads than the fanout limit gets a buffer for each group
of eight. The register-file fixes of the RTL findings record (sections 3 and
4) then moved the placement, and the scan stitch had to follow a buffer
between the two stages of a reset synchronizer.

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
cb40cb4 took 41 min 45 s and ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monoceros_gc: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed in the same run, the long run included. The
excerpt is in ``runs/signoff/run3_excerpt.txt``. The table lists the main
figures from the command's report and the own checks.

=================================== ====================== =================
Figure                              func                   shift
=================================== ====================== =================
Setup slack, slow / typical / fast  1.190 / 2.895 / 3.523  1.549 / 5.109 /
                                                           7.036
Hold slack, slow / typical / fast   0.270 / 0.146 / 0.072  0.270 / 0.146 /
                                                           0.072
=================================== ====================== =================

The table lists the other figures.

=================================== =====================================
Figure                              Value
=================================== =====================================
Die area (goal at most 8,065,600)   8,065,600 um2
Cells after synthesis, placed       53,275, 64,186
Utilization over the L, placed      46.18%
Global-route overflow               0 on the die, 0 between the banks
Register skew, own check            0.280 ns slow, 0.106 ns fast
Port registers off the mean         0.127 ns slow (own), 0.126 ns
                                    (sign-off)
Clock latency, clock-pin slew       2.49 ns slow, 52 ps typical
Power at the sustained workload     54.3 mW typical
Static IR drop                      0.27% (3.2 mV)
DRC markers, router violations      0, 0 (main rules)
LVS                                 clean, SRAMs as black boxes
Line and branch coverage            99.2%, 98.9%
Mutants caught, all and control     27 of 30, 18 of 20
Longest output line                 2,056 cycles (workload), 2,054
                                    (long run)
=================================== =====================================

5. Worst paths
==============

``make worst-paths`` lists the worst five setup paths of each path group at
the slow corner and the worst five hold paths at the fast corner, in each
mode, on the extracted layout; ``runs/signoff/worst_paths.txt`` holds the
lists of this run. The table gives the worst of each group, with what
limits it.

============== ====== ============================ ==============================
Group, check   Slack  Path                         Limit
============== ====== ============================ ==============================
bank_to_tap,   5.752  line bank 2 capture flop to  one level of row rotation and
setup                 tap register                 column select over the
                                                   street's wires: the F5 stage
clk, setup     1.201  resampler column weight to   the weight times tap product
                      vertical product             in one cycle, 8.2 ns of data
                                                   path
clk, setup     1.221  attitude filter product to   the accumulator's carry chain
(next)                accumulator
reg_clk, setup 8.160  reg_req to the held address  the 9 ns input budget of the
                                                   20 ns port clock
path delay     2.200  held address to read data    the register read mux within
(crossing)            hold register                the 10 ns crossing bound
asynchronous   2.768  core reset synchronizer to   reset fanout over the die
                      the geometry's counters
clk, hold      0.064  pix_in_ready flop to its     the output's 0 ns hold budget
                      port                         at the fast corner, so only
                                                   the flop's own delay counts
clk, hold      0.087  scan path within the         the short scan connection
                      geometry multiplier          beside its functional path
reg_clk, hold  0.116  scan_in[7] to reg_ack        the port's 0 ns input hold
bank_to_tap,   0.375  line bank 1 capture to tap   none: long wires
hold                  register
============== ====== ============================ ==============================

In shift mode the same data paths have 30 ns more at 40 ns, and the worst
are the chain ends at the scan-out ports (27.2 ns).

If margin were needed, the next changes would be, in order: split the
resampler's vertical product over two cycles, which adds one cycle of output
latency and no loss of rate; give the attitude filter's accumulator a
carry-save form; and raise the
hold margin of the output ports by placing a buffer beside each ready
output, which costs nothing in setup. None of these is needed at the
present slack.
