# ===========================================================================
# monoceros_gc.shift.sdc -- scan shift mode constraints
# ===========================================================================

set mode            shift
set clk_period      40.0
set reg_clk_period  40.0
set test_mode_level 1
set scan_enable_level 1

source [file join [file dirname [info script]] monoceros_gc.common.sdc]
