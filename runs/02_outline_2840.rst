.. ===========================================================================
.. 02_outline_2840.rst -- outline sized for 46% over the L
.. ===========================================================================

===========================
Run 02: outline of 2,840 um
===========================

The outline was sized from run 01: 1.102 mm2 of placed cells and 1.584 mm2
of SRAM need 5.839 mm2 of L-shaped core at 46%, which is S = 2,844 um by
(S - 40)^2 - (S/2)^2. S = 2,840 um was taken; the rows then cover 5.813 mm2.
The macro columns moved with S, while the street, the gaps and the pin
channel kept their sizes.

::

    utilization             46.21 %  (target 46 +- 1)
    PASS

Setup met with 1.173 ns on clk and 5.478 ns on bank_to_tap. The path of
run 01 from pix_in_valid now has 1.30 ns. Global routing ended with no
overflow.

The electrical report listed 384 capacitance violations, one on every read
data pin (A_DOUT) of the six SRAMs:

::

    u_line_store.g_bank[3].u_sram.u_macro/A_DOUT[53]    0.00    0.02   -0.02 (VIOLATED)

The flow platform's Liberty of the SRAM gives these pins
``max_capacitance : "6.4e-14"`` in a library whose unit is 1 pF, a limit that
no wire meets. The kit's own Liberty of the same SRAM gives 0.064 and is
otherwise the same, so synthesis and layout take the kit's view (run 03).

=========================== ==================== ====================
Figure                      Run 01               Run 02
=========================== ==================== ====================
outline                     2,680 um             2,840 um
utilization                 52.04%               46.21%
WNS / TNS (clk)             -0.320 / -0.320 ns   1.173 / 0 ns
bank_to_tap WNS             5.258 ns             5.478 ns
hold WNS                    -0.097 ns            -0.005 ns
global-route overflow       2                    0
=========================== ==================== ====================
