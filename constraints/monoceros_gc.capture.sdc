# ===========================================================================
# monoceros_gc.capture.sdc -- scan capture mode constraints
# ===========================================================================

# test_mode is high and scan_en is a timed input, so one mode times the
# capture cycle, the scan-enable net to every scan flop and clock-gate test
# pin, and the shift paths again.

set mode            capture
set clk_period      40.0
set reg_clk_period  40.0
set test_mode_level 1

source [file join [file dirname [info script]] monoceros_gc.common.sdc]
