.. ===========================================================================
.. 00_grid_rails.rst -- power grid refused at the first strap offset
.. ===========================================================================

==========================
Run 00: grid rails cut off
==========================

The first power grid was tried on an early trial netlist at the first-cut
outline of 2,680 um, before the full RTL was in. The grid stage stopped:

::

    [WARNING PDN-0178] Remaining channel (20.1600, 33.8000) - (2659.6800, 49.3600) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

Every VDD rail was reported. The Metal5 straps had an offset of 20.0 um from
the core edge, which put each strap over a rail, so the via stacks from the
rails up to TopMetal1 had no free path through Metal5. The offset was set to
20.79 um (5.5 rows), which centres every strap between two rails.

=========================== ================ ========================
Figure                      Before           After
=========================== ================ ========================
Metal5 strap offset         20.0 um          20.79 um
channels left (PDN-0178)    every VDD rail   none
check_power_grid            not reached      VDD and VSS connected
=========================== ================ ========================

The grid of the full design was built with the new offset (runs 01 to 03).
Static drop was not analysed.
