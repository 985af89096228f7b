.. ===========================================================================
.. kernel_columns.rst -- choice of KERNEL_COLUMNS at the first synthesis
.. ===========================================================================

==========================
Kernel columns per clock
==========================

The resampler evaluates ``KERNEL_COLUMNS`` kernel columns per clock, 4 as
planned or 2, and the choice was to come nearest the planned 32,000 cells.
Both settings were synthesized from the same RTL with the project's
synthesis script and constraints, the second with the parameter overridden
on the top. The table gives the figures of synthesis (cells include the six
SRAM instances).

=========================== ============ ============
Figure                      4 columns    2 columns
=========================== ============ ============
Cells after synthesis       53,763       53,522
Area with SRAMs, um2        2,483,819    2,481,173
Output pixels per clock     1            1/2
Cycles per output line      2,054 (1)    4,096 or more (2)
=========================== ============ ============

Note (1) is the longest line of the sustained testbench run. Note (2)
holds by construction, 2,048 pixels at one per two clocks, and was not
simulated, because the testbench runs the design with its default
parameters.

Two columns save 241 cells, under half a percent, because the vertical
multipliers are a small part of the block: the ray table, the geometry's
shared multiplier and working registers, the attitude filter and the
register file hold most of the area, and the 16-bit hold multiplexers of the
enable registers alone come to about 10,000 cells. At two columns every line
takes at least 4,096 cycles and misses the 2,500-cycle line limit.
``KERNEL_COLUMNS`` therefore stays at 4, and the block stays at about 53,800
cells after synthesis, 68% over the planned 32,000. Neither padding nor a cut
of function is made to close that gap.
