# ===========================================================================
# settings.tcl -- layout settings by stage
# ===========================================================================

set design       monoceros_gc
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set thread_count 8

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_1P_1024x64_c2_bm_bist
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set lef_files    [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_cell.lef]

# The SRAM view is the kit's own: the flow platform's copy gives the read data
# a load limit of 6.4e-14 pF, which no wire meets.
set slow_libs    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set rc_script    $platform_dir/setRC.tcl
set site_name    CoreSite
set tie_cells    {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# Repairs use none of the cells that synthesis may not use, and neither the
# clock gates nor the scan flop with a set pin.
set dont_use_cells {
    sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
}

# Mode in which the layout is timed
set sdc_file     [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/monoceros_gc.func.sdc"}]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Square bounding box; the northeast quarter is the compressor's notch.
set die_size           2840.0
set core_margin        20.0

# Fixed sizes that do not scale with the outline
set sram_width         784.48
set sram_height        336.46
set pin_channel        120.0
set street_height      423.54
set bank_gap           75.52
set gap_east_of_corner 30.0
set dem_inset          90.0
set dem_top_clearance  44.0
set macro_halo_x       10.0
set macro_halo_y       4.0
set corner_keepout     40.0
set notch_corner_keepout 40.0

# SRAM instances by hierarchical name, each holding its bank number alone
set line_bank_pattern  {*line_store*}
set dem_bank_pattern   {*dem_store*}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set pin_spacing          4.8

# Pin order of release 1.0, which fixes every edge pin but the clock and
# the pixel outputs, and the depth of those pins into the die
set pin_table            runs/release_1.0/pin_order.txt
set edge_pin_depth       0.72

# Largest distance from a signal pin to the nearest register behind it
set pin_register_bound   500.0

# Signals stay on Metal1 to Metal5; Metal1 is left to the cells' own pins.
set routing_layers       Metal2-Metal5

# Tracks on the cell grid, 0.48 um across and 0.42 um up, in place of the
# platform's, which miss it
set track_pitch_x        0.48
set track_pitch_y        0.42

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width          0.44
set strap_m5_width      2.2
set strap_m5_pitch      75.6
# Half a row off the rails, so the rail vias up to TopMetal1 pass between.
set strap_m5_offset     20.79
set strap_tm1_width     4.0
set strap_tm1_pitch     75.6
set strap_tm1_offset    30.0
set rail_stack_columns  2
set sram_strap_width    2.0
set sram_strap_pitch    15.0
set sram_strap_offset   5.0

# No rail via stacks within this distance of an SRAM's west or east edge
set via_free_band       30.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Plain flop and its scan twin
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains_clk     7
set scan_stripe_height  60.0
set scan_out_buffer     sg13g2_buf_2

# scan_en tree: Liberty's fanout limit of 8 at every level, and cells by
# level from the leaves, the last one serving every level above it
set scan_enable_fanout    8
set scan_enable_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_root_cell sg13g2_buf_16

# First stages of the two-flop synchronizers, which must not end a chain
set synchronizer_first_stages {{\.metastable\$} {\.stages\[0\]\$}}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.60

# Strips that hold the port registers of each interface, and how many cell
# levels behind a pin a register may stand
set port_register_interfaces {
    pixels_in     {pix_in_*}
    pixels_out    {pix_out_*}
    attitude      {att_*}
    dem           {dem_*}
    register_port {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}
}
set port_register_depth     150.0
set port_register_margin    20.0
set port_register_levels    16

# Memory self-test: each collar in a strip along its SRAM's pin edge, set
# back behind the capture registers, which need the pins' first rows for
# the read cycle, and the sequencer in a square about the register file.
# Collars 0 to 3 serve the line banks and 4 and 5 the DEM banks, by bank
# number.
set collar_pattern          {u_collar_%d.*}
set collar_strip_offset     30.0
set collar_strip_depth      40.0
set mbist_ctrl_pattern      {u_mbist_ctrl.*}
set register_file_pattern   {u_reg_port.u_reg_file.*}
set mbist_ctrl_region_size  160.0

# ---------------------------------------------------------------------------
# Spare cells and revision field
# ---------------------------------------------------------------------------

# Cells of one group by kind, master and count. Every input and each flop's
# D is tied low, at most eight loads a tie.
set spare_kinds {
    nand2 sg13g2_nand2_1    2
    nor2  sg13g2_nor2_1     2
    inv   sg13g2_inv_2      2
    a21oi sg13g2_a21oi_1    1
    o21ai sg13g2_o21ai_1    1
    a22oi sg13g2_a22oi_1    1
    xnor2 sg13g2_xnor2_1    1
    mux2  sg13g2_mux2_1     1
    buf   sg13g2_buf_4      1
    flop  sg13g2_sdfrbpq_1  2
    diode sg13g2_antennanp  2
}
set spare_tie_cell        sg13g2_tielo
set spare_tie_fanout      8

# Grid over the L, and how far a group may move off a grid point that falls
# in a keep-out
set spare_group_pitch     200.0
set spare_search_distance 170.0
set spare_group_clearance 10.0
set spare_group_rows      3

# Keep-outs besides the macro halos, blockages and port strips: the capture
# rows and collar strip in front of each SRAM pin edge
set spare_pin_edge_depth  80.0

# Spare flops in each grid group by its place in a checkerboard, and in each
# other group. A spare flop on the free-running tree costs about 9 uW at the
# workload, so two in every group would break the power budget.
set spare_grid_flops      {1 0}
set spare_unit_flops      2

# Extra groups beside the control units, and one on reg_clk
set spare_units {
    geometry      {u_geometry.*}
    register_file {u_reg_port.u_reg_file.*}
    pix_out       {u_pix_out.*}
    mbist_ctrl    {u_mbist_ctrl.*}
}

# Distance within which every functional cell finds a spare of each kind,
# and the band along the pin edges of the outline, where the port strips
# keep groups out, with its own radius
set spare_radius          150.0
set spare_edge_depth      150.0
set spare_edge_radius     150.0

# Flops stand in half the grid groups, a checkerboard whose points lie at
# most 200 um from any place, so they have a radius of their own.
set spare_flop_radius     240.0

# Revision field, held from the floorplan on
set revision_pattern      {u_reg_port.u_reg_file.u_revision.*}
set revision_net_pattern  {u_reg_port.u_reg_file.u_revision.level*}
