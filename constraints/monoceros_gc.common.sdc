# ===========================================================================
# monoceros_gc.common.sdc -- clocks, ports and exceptions of every mode
# ===========================================================================
#
# Sourced by the mode files, which set mode (func, shift or capture),
# clk_period, reg_clk_period, test_mode_level and, where the mode holds it,
# scan_enable_level before this file is read.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The mode holds test_mode: low in function, high in shift and capture, where
# it also bypasses the reset synchronizers and disables the SRAMs.
set_case_analysis $test_mode_level [get_ports test_mode]
# The mode holds scan_en low in function and high in shift. In capture it
# switches between the last shift and the capture edge, so it is timed as
# an input below instead.
if {[info exists scan_enable_level]} {
    set_case_analysis $scan_enable_level [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Interface budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Pixels in
set pixel_in_inputs  [get_ports {pix_in_valid pix_in_data[*] pix_in_sol}]
set pixel_in_outputs [get_ports pix_in_ready]
set_input_delay  {*}$core_clock -max 5.0 $pixel_in_inputs
set_input_delay  {*}$core_clock -min 0.0 $pixel_in_inputs
set_output_delay {*}$core_clock -max 5.0 $pixel_in_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_in_outputs

# Pixels out
set pixel_out_inputs  [get_ports pix_out_ready]
set pixel_out_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_sol pix_out_block}]
set_input_delay  {*}$core_clock -max 5.0 $pixel_out_inputs
set_input_delay  {*}$core_clock -min 0.0 $pixel_out_inputs
set_output_delay {*}$core_clock -max 3.5 $pixel_out_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_out_outputs

# Attitude and DEM
set stream_inputs  [get_ports {att_valid att_data[*] att_start dem_valid dem_data[*] dem_start}]
set stream_outputs [get_ports {att_ready dem_ready}]
set_input_delay  {*}$core_clock -max 4.5 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 4.5 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$port_clock -max 9.0 $register_inputs
set_input_delay  {*}$port_clock -min 0.0 $register_inputs
set_output_delay {*}$port_clock -max 9.0 $register_outputs
set_output_delay {*}$port_clock -min 0.0 $register_outputs

# Scan chains, seven on clk and the last on reg_clk
# In function mode the scan ports are static, and they get the budget of the
# stream ports so that every chain head stays a timed endpoint. In shift and
# capture they carry the test budget.
if {$mode eq "func"} {
    set scan_budget 4.5
} else {
    set scan_budget 10.0
}
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_scan_inputs  [get_ports {scan_in[7]}]
set port_scan_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0          $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0          $core_scan_outputs
set_input_delay  {*}$port_clock -max $scan_budget $port_scan_inputs
set_input_delay  {*}$port_clock -min 0.0          $port_scan_inputs
set_output_delay {*}$port_clock -max $scan_budget $port_scan_outputs
set_output_delay {*}$port_clock -min 0.0          $port_scan_outputs

# Scan enable in capture. It reaches the scan flops and clock-gate test pins
# of both clocks, and the tester changes it within the test budget after the
# rising edge of each test clock, so it carries a budget against each.
if {$mode eq "capture"} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_clock -max 10.0 $scan_enable
    set_input_delay {*}$core_clock -min 0.0  $scan_enable
    set_input_delay {*}$port_clock -max 10.0 -add_delay $scan_enable
    set_input_delay {*}$port_clock -min 0.0  -add_delay $scan_enable
    # Each clock's budget binds scan_en at that clock's registers and gates.
    # Its arrival after the other clock's edge crosses between the test
    # clocks, whose phase the tester does not fix, so it is bounded to half
    # the test period instead of being timed against the other clock.
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]
    # The budget against each endpoint's own clock checks hold there.
    set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks clk]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    # rst_n and reg_rst_n assert asynchronously and are released through
    # their own synchronizers, so they carry a bound in place of a budget.
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports reg_rst_n]
    # The resets have no hold relation to either clock.
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
    # In shift and capture both resets bypass their synchronizers and reach
    # the reset pins of their domain's registers directly. The tester
    # changes each within the test budget after the rising edge of its
    # domain's test clock, so recovery and removal are timed at every reset
    # pin against that clock.
    set_input_delay {*}$core_clock -max 10.0 [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0.0  [get_ports rst_n]
    set_input_delay {*}$port_clock -max 10.0 [get_ports reg_rst_n]
    set_input_delay {*}$port_clock -min 0.0  [get_ports reg_rst_n]
}

# ---------------------------------------------------------------------------
# Register port crossing
# ---------------------------------------------------------------------------

# The request and acknowledge levels cross through two-flop synchronizers and
# qualify held address and data, so the crossing is bounded to one core
# period, not timed against the other clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Held data are stable for two synchronizer stages, so no hold check applies
# between the clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------

# Read data of the line banks to the tap registers, the F5 stage across the
# longest wires. The data reach them from the capture registers both directly
# and through the two-word window registers, so both legs of the window route
# are in the group.
group_path -name bank_to_tap \
    -from [get_pins {u_tap_network.capture*/CLK u_tap_network.window_word*/CLK}] \
    -to   [get_pins {u_tap_network.tap_reg*/D u_tap_network.window_word*/D}]
