# ===========================================================================
# synth.tcl -- gatesyn synthesis of monoceros_gc
# ===========================================================================
#
# gatesyn tools/synth.tcl RTL_LIST SDC OUT_DIR

lassign $argv rtl_list sdc_file out_dir
set design monoceros_gc

set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_1P_1024x64_c2_bm_bist

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The cells come first, since the first library sets the time unit. The SRAM
# view is the kit's own, because the flow platform's copy gives the read data
# a load limit of 6.4e-14 pF (a figure in farads), which no wire meets.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib

# The technology LEF gives wires of the process in place of the wire-load model.
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef

# Scan flops are left to the layout, which swaps every flop for its scan twin
# of the same drive. The stronger plain flops have larger twins. Latches,
# three-state drivers, delay cells and the bus keeper serve no logic here, and
# clock gates come only from the clock_gate wrapper.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_antennanp
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers pair by name with the RTL, and none is joined or stored inverted,
# so the equivalence and register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set channel [open $rtl_list r]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $design {*}$rtl_files
link_design $design

# The gate cells inside clock_gate stay as placed, even one whose enable is
# found constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

# The revision field's tie cells and their nets stay as written, so that a
# metal-only change finds a cell of its own for each bit and the opposite
# cell beside it.
set_dont_touch [get_cells -hierarchical *.u_revision.*]
set_dont_touch [get_nets -hierarchical *.u_revision.level*]

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages

file mkdir $out_dir/reports
write_netlist $out_dir/$design.v

report_results                             > $out_dir/reports/results.rpt
report_cell_usage                          > $out_dir/reports/cell_usage.rpt
report_design_area                         > $out_dir/reports/area.rpt
report_checks -path_count 20 -digits 3     > $out_dir/reports/checks.rpt
report_checks -group_path_count 5 -digits 3 -format end > $out_dir/reports/groups.rpt
report_wns -digits 3                       > $out_dir/reports/wns.rpt
report_tns -digits 3                       > $out_dir/reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.rpt
report_memories                            > $out_dir/reports/memories.rpt
