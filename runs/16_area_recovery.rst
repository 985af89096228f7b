.. ===========================================================================
.. 16_area_recovery.rst -- clock gating and layout changes after release 1.0
.. ===========================================================================

==============================================
Runs 16: area and power recovery after 1.0
==============================================

1. Clock gating of load-enabled registers
=========================================

The area baseline of release 1.0 (Runs 13, section 3) put 5,686 cells and
47,914 um2 into enable multiplexers, the hold multiplexers in front of 3,306
load-enabled flops, because the kit has no enable flop. Every register group
of 8 bits or more that loads under one condition is now clocked through a
clock gate of the ``clock_gate`` wrapper, with ``scan_en`` on its test input
as before. The width of 8 bits is derived in the floorplan document, section
8. Groups whose load condition comes from an input port in the same cycle
keep their multiplexers (the input FIFOs of the line store and the DEM store,
the attitude filter's input words and the register port's held access). So
do the narrower groups and the registers on ``reg_clk`` (section 3).
Gates on flops with a reset are enabled during reset too, as the gates of
release 1.0 were, so that a reset from time zero reaches them in simulation.

The register groups that were gated are listed below by unit.

=================== =========================================================== =====
Unit                Register groups (bits)                                      Gates
=================== =========================================================== =====
tap_network         window words of the four banks (4 x 64)                     4
pix_out             output buffer words (6 x 66), packing slots (3 x 16),       10
                    word index (9)
line_store          bank write position (11), write line (16)                   2
dem_store           write count (10), lookup request (15), straddle hold (32)   3
coord_interp        span (22), candidate tops (2 x 16), line window (32), line  13
                    number (16), pixel (11), steps (46), segment entries (64),
                    coordinates (39), bank tags (4 x 20)
tap_fetch           bank tags (4 x 20), read bottom (16)                        5
att_filter          multiplicand (53), digits and partial (68), product (57),   9
                    accumulator (36), write tag (21), d words (4 x 32)
geometry            line counters (33), position x and y (2 x 32), accumulator  8
                    (36), column offset (16), ray write (38), cycle counts
                    (2 x 16)
geometry_multiplier operand, partial and product tags (3 x 22)                  3
reg_port            read hold (32, on ``clk``)                                  1
reg_file            commit and applied lines (2 x 16), snapshot (144), applied  14
                    bias (96), nine counters and the cycle maximum
=================== =========================================================== =====

Each group's gate enable is the condition under which its value may change
in the release 1.0 RTL. Every testbench run passed unchanged, bit-exact
against the same expected words, and so did the fetch-latency and reset
unknown checks. Beside those, the old and new RTL of each changed unit were
run side by side in scratch simulations on random inputs, compared at every
port in every cycle (400,000 cycles a seed), and failed as they should on
planted wrong enables; those scratch benches are not kept.

Arrays that several gated clocks write (the output buffer, the window words
and the candidate tops) are packed vectors. As unpacked arrays they were read
as memories with several write clocks, which the mutation check's prover
cannot model (``Cannot find the model for subcircuit $mem_v2``), so it tried
no survivor. Packed, the prover ran again and proved two survivors
equivalent.

The synthesis figures before and after are listed below, from the flat build
(``make synth``) and from the build by unit (``make area-report``), at commit
29d5447 for release 1.0 and 47d637f after the changes.

======================================== ============ ============
Figure                                   1.0          after
======================================== ============ ============
cells, flat synthesis                    53,281       49,510
standard-cell area, flat (um2)           896,135      866,710
load-enabled flops (``$_DFFE_``)         3,306        1,028
clock gates                              155          227
flops behind clock gates                 6,056        8,334
cells by unit, total                     54,665       50,274
enable multiplexer cells, by unit        5,686        1,800
enable multiplexer area, by unit (um2)   47,914       15,105
======================================== ============ ============

The cells of each unit in the build by unit are listed below.

=================== ====== ====== ======
Unit                1.0    after  change
=================== ====== ====== ======
resampler           9,867  9,773     -94
geometry            8,362  8,007    -355
coord_interp        7,693  7,255    -438
att_filter          6,433  5,820    -613
geometry_multiplier 6,074  5,901    -173
tap_network         4,099  3,498    -601
reg_file            3,737  3,099    -638
dem_store           3,030  2,900    -130
pix_out             1,953    921  -1,032
line_store          1,628  1,614     -14
tap_fetch           1,066    867    -199
reg_port              453    375     -78
top level             270    244     -26
=================== ====== ====== ======

Units that were not changed move by up to about 100 cells between builds,
because synthesis maps the neighbours of a changed unit afresh.

2. Port registers on reg_clk
============================

The first layout with the gates stopped at the hand-off SDC stage::

    Error: handoff_sdc.tcl, 152 handoff: u_reg_port.hold_address[7]$_DFFE_PP_/CLK
      is -223.5 ps off the mean of reg_clk at slow

and the own skew check read the 84 ``reg_clk`` registers over 0.440 to
1.032 ns (bound 0.30 ns) and the port registers 0.226 ns apart (bound
0.20 ns). ``reg_clk`` is one short net without taps, and the gate of
``reg_rdata`` put the 32 read-data port registers 0.59 ns behind the others.
That gate was taken out again. The ``reg_clk`` registers then spread 0.014 ns
at the slow corner.

3. Scan chains by gated group
=============================

The layout of the gated design added 886 delay cells and 665 hold buffers,
against 229 and 307 in release 1.0. Tracing every hold cell to the pin it
serves found 1,025 of 1,383 on scan inputs (``SCD``) and 264 on data inputs.
The chains were stitched by location flop by flop, so neighbours in a chain
sat on different gated branches, whose arrivals differed by up to 0.4 ns in
the tree stage's estimate::

    u_geometry.column_offset[0]$_DFF_P_/CLK            1.148
    u_coord_interp.g_half[0].g_entry[22].entry_line[6]$_DFF_P_/CLK  1.549
    slack (VIOLATED)                                   -0.189

A trial with a hold margin of 0.03 ns (the SRAM clock pins keeping 0.10 ns
by a hold uncertainty of their own) moved repair from the tree stage to the
route stage and left 1,569 hold and delay cells, so the margin was not the
cause and stayed as it was. A second trial with no hold repair before the
routed repair inserted 2,117 hold buffers there, and was not kept either.

The stitch now takes the flops behind one clock gate as one unit of the
chain, in location order inside, placed in the chain at the group's
centroid. The chains are cut at equal counts, inside a group where the cut
falls but never behind a synchronizer's first stage: 1,404 or 1,405 flops
on each ``clk`` chain, against 896 to 1,923 when cuts fell at unit ends. The
trial layout needed 97 delay cells and 386 hold buffers with cuts at unit
ends, and 210 and 484 with equal chains. The layout of commit 47d637f, with
the pins of section 5 in place, has 176 delay cells and 1,075 hold buffers,
so the count moves by some hundreds with the placement.

4. Tree skew at the taps
========================

With the gates and the new stitch the registers' clock arrivals spread
0.307 ns at the slow corner, over the 0.30 ns bound of ``make clock-skew``.
The tree builder held each tap's tree to 0.15 ns, and the 227 gated branches
used that limit. At 0.10 ns a tap the spread read 0.258 ns (slow) and
0.147 ns (fast) on the trial layout, and hold and delay cells fell to 588.

5. Pins from the release 1.0 pin order
======================================

The views comparison (Runs 15) failed on the first layout with the gates,
with 202 differences in 336 pins: every pin that the placer had set inside
its edge region had moved, for example::

    DIFF  pin att_data[0]: Metal2 RECT 429.02 0 429.22 0.72 only in the reference
    DIFF  pin att_data[0]: Metal2 RECT 443.42 0 443.62 0.72 only in the new view

The floorplan now places those 265 pins from the pin order of release 1.0,
at their handed-over centres and sizes, and stops on any pin left without a
place. The clock and the 68 pixel outputs keep the placement of their own
script. The comparison then passed on all 336 pins and 412 shapes.

6. What was not recovered
=========================

Flops take 486,000 um2 of the 867,000 um2 of standard cells, and arithmetic
another 168,000 um2 (Runs 13, sections 3 and 6). The flops hold the state and
pipelines that the specification's structure needs, and the arithmetic is the
resampler's sixteen multipliers, the geometry's shared multiplier and the
filter's multiplier. Neither changed. The tie cells (2,273 after layout)
serve the reset pins of the flops without a reset, since every flop of the
kit has one. The repair buffers of layout (8,592 after routing) serve mostly
the fanout of ``scan_en``, the resets and the selects of the ray table. The
size therefore stays above the planned 32,000 cells, at 49,510 after
synthesis.
