# ===========================================================================
# layout_hook.tcl -- laypnr settings of the back-end stages
# ===========================================================================

# laypnr's estimates then follow the kit's extraction rules. Without them the
# clock tree stage priced the long trunk legs about 0.15 ns slower than they
# routed and balanced the branches wrongly by as much.
set_extraction_rules_file $::rcx_rules
