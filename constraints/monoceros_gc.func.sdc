# ===========================================================================
# monoceros_gc.func.sdc -- functional mode constraints
# ===========================================================================

set mode            func
set clk_period      10.0
set reg_clk_period  20.0
set test_mode_level 0
set scan_enable_level 0

source [file join [file dirname [info script]] monoceros_gc.common.sdc]
