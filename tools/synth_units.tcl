# ===========================================================================
# synth_units.tcl -- gatesyn synthesis by unit, for the area report
# ===========================================================================
#
# gatesyn tools/synth_units.tcl RTL_LIST SDC OUT_DIR
#
# The libraries, cell choices and register policy are those of synth.tcl.
# Only the units keep their hierarchy, so that each cell can be counted
# against its unit. The flat netlist of synth.tcl stays the build's netlist.

lassign $argv rtl_list sdc_file out_dir
set design monoceros_gc

set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_1P_1024x64_c2_bm_bist

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib

read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef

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

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units of the top level and the register file below the register port
set_keep_hierarchy {
    reg_port reg_file att_filter geometry geometry_multiplier dem_store
    line_store coord_interp tap_fetch tap_network resampler pix_out
    mbist_ctrl mbist_collar
}

set channel [open $rtl_list r]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $design {*}$rtl_files
link_design $design

set_dont_touch [get_cells -hierarchical *.u_cell]

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------------------

synthesize

file mkdir $out_dir/reports
write_netlist $out_dir/$design.units.v

report_results           > $out_dir/reports/results.rpt
report_cell_usage        > $out_dir/reports/cell_usage.rpt
report_estimate          > $out_dir/reports/estimate.rpt
