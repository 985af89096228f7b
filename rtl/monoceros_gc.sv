// ===========================================================================
// monoceros_gc.sv -- geometric corrector top level
// ===========================================================================

module monoceros_gc
  import monoceros_pkg::*;
#(
  parameter int KERNEL_COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [63:0] pix_in_data,
  input  logic        pix_in_sol,

  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [63:0] pix_out_data,
  output logic        pix_out_sol,
  output logic        pix_out_block,

  input  logic        att_valid,
  output logic        att_ready,
  input  logic [31:0] att_data,
  input  logic        att_start,

  input  logic        dem_valid,
  output logic        dem_ready,
  input  logic [63:0] dem_data,
  input  logic        dem_start,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout flow, which drives these.
  assign scan_out = '0;

  // =========================================================================
  // Resets
  // =========================================================================

  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // =========================================================================
  // Interconnect
  // =========================================================================

  config_t     cfg;
  logic        commit_due;
  logic [15:0] next_line;
  logic        snap_take;
  logic        att_snap_ok;

  logic [31:0] att_q_w;
  logic [31:0] att_q_x;
  logic [31:0] att_q_y;
  logic [31:0] att_q_z;
  logic [31:0] bias_x;
  logic [31:0] bias_y;
  logic [31:0] bias_z;
  logic        att_applied_inc;
  logic        att_late_inc;
  logic        att_framing_inc;

  // Ray table
  logic [1:0]  rt_half_free;
  logic        rt_we;
  logic        rt_half;
  logic [5:0]  rt_index;
  logic [15:0] rt_line_off;
  logic [15:0] rt_col_off;
  logic        rt_done;
  logic [15:0] rt_line;

  // Geometry status
  logic        geometry_busy;
  logic [15:0] geom_cycles;
  logic        tile_active;
  logic        tile_pending;
  logic        look_clamp_inc;
  logic        post_clamp_inc;
  logic        tile_wait_inc;

  // DEM store to geometry
  logic        dem_tile_ready;
  logic        dem_tile_late;
  logic        dem_tile_active;
  logic        dem_tile_pending;
  logic [23:0] dem_origin_x;
  logic [23:0] dem_origin_y;
  logic        lookup_valid;
  logic [5:0]  lookup_row;
  logic [5:0]  lookup_column;
  logic [1:0]  lookup_tag;
  logic        lookup_ready;
  logic        posts_valid;
  logic [1:0]  posts_tag;
  logic [63:0] posts;
  logic        dem_framing_inc;

  // Pixel path
  logic [3:0]   read_enable;
  logic [39:0]  read_address;
  logic [255:0] read_data;
  logic [15:0]  read_bottom;
  logic [15:0]  lines_in;
  logic [15:0]  lines_out;
  logic         line_active;
  logic         pix_framing_inc;
  logic         pixel_clamp_inc;
  logic         credit_return;
  logic         fetch_valid;
  logic         fetch_empty;
  logic         fetch_first;
  logic [11:0]  fetch_kernel_row;
  logic [11:0]  fetch_kernel_column;
  logic [8:0]   fetch_word_low;
  logic [4:0]   fetch_row_phase;
  logic [4:0]   fetch_column_phase;
  logic [15:0]  window_bottom;
  logic [3:0]   capture_shift;
  logic         tap_load;
  logic [7:0]   select_bank;
  logic [7:0]   select_pixel;
  logic [15:0]  select_capture;
  logic [2:0]   select_latency;
  logic [4:0]   row_phase;
  logic [4:0]   column_phase;
  logic         tap_valid;
  logic [255:0] tap_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   tap_latency;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         pixel_valid;
  logic [11:0]  pixel_value;
  logic [3:0]   pixel_flags;

  // Memory self-test
  logic          mbist_start;
  logic [31:0]   mbist_status;
  logic [31:0]   mbist_failure;
  logic          pixel_seen;
  logic          dem_seen;
  logic          port_hold;
  logic          test_clock_enable;
  logic          collar_clear;
  bist_command_t bist_command;
  logic [5:0]    bist_mismatch;
  logic [5:0]    bist_fail;
  logic [5:0]    bist_capture;
  bist_port_t    line_bist [4];
  bist_port_t    dem_bist [2];
  logic [255:0]  line_captured;
  logic [63:0]   dem_captured [2];

  // =========================================================================
  // Register port
  // =========================================================================

  reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .commit_due      (commit_due),
    .next_line       (next_line),
    .snap_take       (snap_take),
    .att_q_w         (att_q_w),
    .att_q_x         (att_q_x),
    .att_q_y         (att_q_y),
    .att_q_z         (att_q_z),
    .bias_x          (bias_x),
    .bias_y          (bias_y),
    .bias_z          (bias_z),
    .tile_active     (tile_active),
    .tile_pending    (tile_pending),
    .geometry_busy   (geometry_busy),
    .line_active     (line_active),
    .geom_cycles     (geom_cycles),
    .lines_out       (lines_out),
    .lines_in        (lines_in),
    .pixel_clamp_inc (pixel_clamp_inc),
    .post_clamp_inc  (post_clamp_inc),
    .look_clamp_inc  (look_clamp_inc),
    .tile_wait_inc   (tile_wait_inc),
    .att_applied_inc (att_applied_inc),
    .att_late_inc    (att_late_inc),
    .pix_framing_inc (pix_framing_inc),
    .att_framing_inc (att_framing_inc),
    .dem_framing_inc (dem_framing_inc),
    .mbist_start     (mbist_start),
    .mbist_status    (mbist_status),
    .mbist_failure   (mbist_failure)
  );

  // =========================================================================
  // Memory self-test
  // =========================================================================

  mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start_request     (mbist_start),
    .pixel_seen        (pixel_seen),
    .dem_seen          (dem_seen),
    .port_hold         (port_hold),
    .test_clock_enable (test_clock_enable),
    .collar_clear      (collar_clear),
    .command           (bist_command),
    .mismatch          (bist_mismatch),
    .fail              (bist_fail),
    .status            (mbist_status),
    .failure           (mbist_failure)
  );

  // Macros 0 to 3 are the line banks, 4 and 5 the DEM banks.
  mbist_collar u_collar_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .clear             (collar_clear),
    .command           (bist_command),
    .bist              (line_bist[0]),
    .captured          (line_captured[63:0]),
    .capture_load      (bist_capture[0]),
    .mismatch          (bist_mismatch[0]),
    .fail              (bist_fail[0])
  );

  mbist_collar u_collar_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .clear             (collar_clear),
    .command           (bist_command),
    .bist              (line_bist[1]),
    .captured          (line_captured[127:64]),
    .capture_load      (bist_capture[1]),
    .mismatch          (bist_mismatch[1]),
    .fail              (bist_fail[1])
  );

  mbist_collar u_collar_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .clear             (collar_clear),
    .command           (bist_command),
    .bist              (line_bist[2]),
    .captured          (line_captured[191:128]),
    .capture_load      (bist_capture[2]),
    .mismatch          (bist_mismatch[2]),
    .fail              (bist_fail[2])
  );

  mbist_collar u_collar_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .clear             (collar_clear),
    .command           (bist_command),
    .bist              (line_bist[3]),
    .captured          (line_captured[255:192]),
    .capture_load      (bist_capture[3]),
    .mismatch          (bist_mismatch[3]),
    .fail              (bist_fail[3])
  );

  mbist_collar u_collar_4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .clear             (collar_clear),
    .command           (bist_command),
    .bist              (dem_bist[0]),
    .captured          (dem_captured[0]),
    .capture_load      (bist_capture[4]),
    .mismatch          (bist_mismatch[4]),
    .fail              (bist_fail[4])
  );

  mbist_collar u_collar_5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .clear             (collar_clear),
    .command           (bist_command),
    .bist              (dem_bist[1]),
    .captured          (dem_captured[1]),
    .capture_load      (bist_capture[5]),
    .mismatch          (bist_mismatch[5]),
    .fail              (bist_fail[5])
  );

  // =========================================================================
  // Attitude filter
  // =========================================================================

  att_filter u_att_filter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .att_valid       (att_valid),
    .att_data        (att_data),
    .att_start       (att_start),
    .att_ready       (att_ready),
    .cfg             (cfg),
    .next_line       (next_line),
    .snap_take       (snap_take),
    .att_snap_ok     (att_snap_ok),
    .att_q_w         (att_q_w),
    .att_q_x         (att_q_x),
    .att_q_y         (att_q_y),
    .att_q_z         (att_q_z),
    .bias_x          (bias_x),
    .bias_y          (bias_y),
    .bias_z          (bias_z),
    .att_applied_inc (att_applied_inc),
    .att_late_inc    (att_late_inc),
    .att_framing_inc (att_framing_inc)
  );

  // =========================================================================
  // Geometry and DEM store
  // =========================================================================

  geometry u_geometry (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .next_line        (next_line),
    .att_snap_ok      (att_snap_ok),
    .att_q_w          (att_q_w),
    .att_q_x          (att_q_x),
    .att_q_y          (att_q_y),
    .att_q_z          (att_q_z),
    .commit_due       (commit_due),
    .snap_take        (snap_take),
    .rt_half_free     (rt_half_free),
    .rt_we            (rt_we),
    .rt_half          (rt_half),
    .rt_index         (rt_index),
    .rt_line_off      (rt_line_off),
    .rt_col_off       (rt_col_off),
    .rt_done          (rt_done),
    .rt_line          (rt_line),
    .geometry_busy    (geometry_busy),
    .geom_cycles      (geom_cycles),
    .tile_active      (tile_active),
    .tile_pending     (tile_pending),
    .look_clamp_inc   (look_clamp_inc),
    .post_clamp_inc   (post_clamp_inc),
    .tile_wait_inc    (tile_wait_inc),
    .dem_tile_ready   (dem_tile_ready),
    .dem_tile_late    (dem_tile_late),
    .dem_tile_active  (dem_tile_active),
    .dem_tile_pending (dem_tile_pending),
    .dem_origin_x     (dem_origin_x),
    .dem_origin_y     (dem_origin_y),
    .lookup_valid     (lookup_valid),
    .lookup_row       (lookup_row),
    .lookup_column    (lookup_column),
    .lookup_tag       (lookup_tag),
    .lookup_ready     (lookup_ready),
    .posts_valid      (posts_valid),
    .posts_tag        (posts_tag),
    .posts            (posts)
  );

  dem_store u_dem_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .dem_valid       (dem_valid),
    .dem_data        (dem_data),
    .dem_start       (dem_start),
    .dem_ready       (dem_ready),
    .dem_framing_inc (dem_framing_inc),
    .next_line       (next_line),
    .snap_take       (snap_take),
    .tile_ready      (dem_tile_ready),
    .tile_late       (dem_tile_late),
    .tile_active     (dem_tile_active),
    .tile_pending    (dem_tile_pending),
    .origin_x        (dem_origin_x),
    .origin_y        (dem_origin_y),
    .lookup_valid    (lookup_valid),
    .lookup_row      (lookup_row),
    .lookup_column   (lookup_column),
    .lookup_tag      (lookup_tag),
    .lookup_ready    (lookup_ready),
    .posts_valid     (posts_valid),
    .posts_tag       (posts_tag),
    .posts           (posts),
    .bist            (dem_bist),
    .bist_capture    (bist_capture[4] | bist_capture[5]),
    .port_hold       (port_hold),
    .dem_seen        (dem_seen),
    .captured        (dem_captured)
  );

  // =========================================================================
  // Pixel path
  // =========================================================================

  line_store u_line_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .pix_in_valid    (pix_in_valid),
    .pix_in_ready    (pix_in_ready),
    .pix_in_data     (pix_in_data),
    .pix_in_sol      (pix_in_sol),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_bottom     (read_bottom),
    .bist            (line_bist),
    .port_hold       (port_hold),
    .pixel_seen      (pixel_seen),
    .lines_in        (lines_in),
    .pix_framing_inc (pix_framing_inc)
  );

  coord_interp #(
    .KERNEL_COLUMNS (KERNEL_COLUMNS)
  ) u_coord_interp (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rt_we               (rt_we),
    .rt_half             (rt_half),
    .rt_index            (rt_index),
    .rt_line_off         (rt_line_off),
    .rt_col_off          (rt_col_off),
    .rt_done             (rt_done),
    .rt_line             (rt_line),
    .rt_half_free        (rt_half_free),
    .lines_in            (lines_in),
    .credit_return       (credit_return),
    .fetch_valid         (fetch_valid),
    .fetch_empty         (fetch_empty),
    .fetch_first         (fetch_first),
    .fetch_kernel_row    (fetch_kernel_row),
    .fetch_kernel_column (fetch_kernel_column),
    .fetch_word_low      (fetch_word_low),
    .fetch_row_phase     (fetch_row_phase),
    .fetch_column_phase  (fetch_column_phase),
    .window_bottom       (window_bottom),
    .pixel_clamp_inc     (pixel_clamp_inc),
    .lines_out           (lines_out),
    .line_active         (line_active)
  );

  tap_fetch u_tap_fetch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .fetch_valid         (fetch_valid),
    .fetch_empty         (fetch_empty),
    .fetch_first         (fetch_first),
    .fetch_kernel_row    (fetch_kernel_row),
    .fetch_kernel_column (fetch_kernel_column),
    .fetch_word_low      (fetch_word_low),
    .fetch_row_phase     (fetch_row_phase),
    .fetch_column_phase  (fetch_column_phase),
    .window_bottom       (window_bottom),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_bottom         (read_bottom),
    .capture_shift       (capture_shift),
    .tap_load            (tap_load),
    .select_bank         (select_bank),
    .select_pixel        (select_pixel),
    .select_capture      (select_capture),
    .select_latency      (select_latency),
    .row_phase           (row_phase),
    .column_phase        (column_phase)
  );

  tap_network u_tap_network (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_data      (read_data),
    .capture_shift  (capture_shift),
    .captured       (line_captured),
    .tap_load       (tap_load),
    .select_bank    (select_bank),
    .select_pixel   (select_pixel),
    .select_capture (select_capture),
    .select_latency (select_latency),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_latency    (tap_latency)
  );

  resampler #(
    .KERNEL_COLUMNS (KERNEL_COLUMNS)
  ) u_resampler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tap_load     (tap_load),
    .row_phase    (row_phase),
    .column_phase (column_phase),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .pixel_valid  (pixel_valid),
    .pixel_value  (pixel_value),
    .pixel_flags  (pixel_flags)
  );

  pix_out u_pix_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel_value   (pixel_value),
    .pixel_flags   (pixel_flags),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sol   (pix_out_sol),
    .pix_out_block (pix_out_block),
    .credit_return (credit_return)
  );

endmodule
