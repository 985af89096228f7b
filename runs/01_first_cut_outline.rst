.. ===========================================================================
.. 01_first_cut_outline.rst -- first full placement at 2,680 um
.. ===========================================================================

============================================
Run 01: full design at the first-cut outline
============================================

The first synthesis of the full RTL gave 53,622 cells with 9,916 flops and
155 clock gates (0.899 mm2 of cells). It was placed at the plan's first-cut
outline of 2,680 um, with scan flops swapped in, eight chains stitched and
the scan enable buffered.

::

    core area (L)          5.1616 mm2
    cells                   62172    1.1022 mm2
    macros                      6    1.5837 mm2
    utilization             52.04 %  (target 46 +- 1)
    FAIL: utilization 52.04% is +6.04 points off the target

The cells are about 20% larger than the plan assumed: 9,916 scan flops at
63.5 um2, and some 47,000 other cells at 9.5 um2 on average (0.447 mm2), with
tie cells and placement buffers on top. The outline was therefore resized
(run 02).

Timing at this outline missed by 0.32 ns on one path, from the input port
pix_in_valid (5.0 ns budget) to u_line_store.input_word[8], where an
sg13g2_nand3_1 drove 0.10 pF with a slew of 1.39 ns. Hold at the ideal clock
missed by 0.097 ns on 15 endpoints. Global routing left an overflow of 2,
at the pin edge of line bank 2.

=========================== ====================
Figure                      Run 01
=========================== ====================
outline                     2,680 um
utilization                 52.04%
WNS / TNS (clk)             -0.320 / -0.320 ns
bank_to_tap WNS             5.258 ns
hold WNS                    -0.097 ns
global-route overflow       2
=========================== ====================
