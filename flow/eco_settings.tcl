# ===========================================================================
# eco_settings.tcl -- settings of the metal-only change to revision 0x02
# ===========================================================================

# Output folder beside the release 1.4 stages
set eco_dir            $build_dir/eco

# Largest distance from a gate's anchor to the spare that takes its function.
# The stage stops before any edit if a kind runs out within it.
set eco_spare_reach    400.0

# Revision bits that change from 0x01 to 0x02
set eco_revision_bits  {0 1}

# Nets of every kind that the router may use for the changed nets
set eco_routing_layers Metal2-Metal5
