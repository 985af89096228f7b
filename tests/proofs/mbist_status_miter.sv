// ===========================================================================
// mbist_status_miter.sv -- register port and self-test against mutated copy
// ===========================================================================

module mbist_status_miter
  import monoceros_pkg::*;
(
  input  logic        step_clk,
  input  logic        clk_tick,
  input  logic        reg_tick,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  input  logic [15:0] next_line,
  input  logic        snap_take,
  input  logic [31:0] att_q_w,
  input  logic [31:0] att_q_x,
  input  logic [31:0] att_q_y,
  input  logic [31:0] att_q_z,
  input  logic [31:0] bias_x,
  input  logic [31:0] bias_y,
  input  logic [31:0] bias_z,
  input  logic        tile_active,
  input  logic        tile_pending,
  input  logic        geometry_busy,
  input  logic        line_active,
  input  logic [15:0] geom_cycles,
  input  logic [15:0] lines_out,
  input  logic [15:0] lines_in,
  input  logic [8:0]  count_inc,

  input  logic        pixel_seen,
  input  logic        dem_seen,
  input  logic [5:0]  mismatch,
  input  logic [5:0]  fail
);

`ifdef SHORT_PORT_RESET
  localparam int REG_RESET_TICKS  = 1;
`else
  localparam int REG_RESET_TICKS  = 4;
`endif
  localparam int CORE_RESET_TICKS = 8;
  localparam int CORE_RESET_SEEN  = 3;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  // Each step is one event of the two asynchronous clocks: an edge of clk,
  // of reg_clk, or of both at once. Both are gated copies of the step clock.
  logic clk;
  logic reg_clk;
  logic core_rst_n;
  logic port_rst_n;

  clock_gate u_clk_tick (
    .clk         (step_clk),
    .enable      (clk_tick),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  clock_gate u_reg_clk_tick (
    .clk         (step_clk),
    .enable      (reg_tick),
    .test_enable (1'b0),
    .gated_clk   (reg_clk)
  );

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
  // Both copies
  // =========================================================================

  logic          reference_reg_ack;
  logic [31:0]   reference_reg_rdata;
  config_t       reference_cfg;
  logic          reference_commit_due;
  logic          reference_mbist_start;
  logic [31:0]   reference_status;
  logic [31:0]   reference_failure;
  logic          reference_port_hold;
  logic          reference_test_clock_enable;
  logic          reference_collar_clear;
  bist_command_t reference_command;

  logic          mutant_reg_ack;
  logic [31:0]   mutant_reg_rdata;
  config_t       mutant_cfg;
  logic          mutant_commit_due;
  logic          mutant_mbist_start;
  logic [31:0]   mutant_status;
  logic [31:0]   mutant_failure;
  logic          mutant_port_hold;
  logic          mutant_test_clock_enable;
  logic          mutant_collar_clear;
  bist_command_t mutant_command;

  reg_port reference_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reference_reg_ack),
    .reg_rdata       (reference_reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .cfg             (reference_cfg),
    .commit_due      (reference_commit_due),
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
    .pixel_clamp_inc (count_inc[0]),
    .post_clamp_inc  (count_inc[1]),
    .look_clamp_inc  (count_inc[2]),
    .tile_wait_inc   (count_inc[3]),
    .att_applied_inc (count_inc[4]),
    .att_late_inc    (count_inc[5]),
    .pix_framing_inc (count_inc[6]),
    .att_framing_inc (count_inc[7]),
    .dem_framing_inc (count_inc[8]),
    .mbist_start     (reference_mbist_start),
    .mbist_status    (reference_status),
    .mbist_failure   (reference_failure)
  );

  mbist_ctrl reference_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .start_request     (reference_mbist_start),
    .pixel_seen        (pixel_seen),
    .dem_seen          (dem_seen),
    .port_hold         (reference_port_hold),
    .test_clock_enable (reference_test_clock_enable),
    .collar_clear      (reference_collar_clear),
    .command           (reference_command),
    .mismatch          (mismatch),
    .fail              (fail),
    .status            (reference_status),
    .failure           (reference_failure)
  );

  reg_port mutant_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (mutant_reg_ack),
    .reg_rdata       (mutant_reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .cfg             (mutant_cfg),
    .commit_due      (mutant_commit_due),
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
    .pixel_clamp_inc (count_inc[0]),
    .post_clamp_inc  (count_inc[1]),
    .look_clamp_inc  (count_inc[2]),
    .tile_wait_inc   (count_inc[3]),
    .att_applied_inc (count_inc[4]),
    .att_late_inc    (count_inc[5]),
    .pix_framing_inc (count_inc[6]),
    .att_framing_inc (count_inc[7]),
    .dem_framing_inc (count_inc[8]),
    .mbist_start     (mutant_mbist_start),
    .mbist_status    (mutant_status),
    .mbist_failure   (mutant_failure)
  );

  mbist_ctrl_mutant mutant_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .start_request     (mutant_mbist_start),
    .pixel_seen        (pixel_seen),
    .dem_seen          (dem_seen),
    .port_hold         (mutant_port_hold),
    .test_clock_enable (mutant_test_clock_enable),
    .collar_clear      (mutant_collar_clear),
    .command           (mutant_command),
    .mismatch          (mismatch),
    .fail              (fail),
    .status            (mutant_status),
    .failure           (mutant_failure)
  );

  // =========================================================================
  // Clock and reset rules
  // =========================================================================

  // reg_clk is never faster than clk, so two reg_clk edges have a clk edge
  // strictly between them (20 ns against 10 ns in function, equal in test
  // mode). The resets keep their minimum lengths, counted in edges of their
  // own clock while they are low, and the core reset also in reg_clk edges.
  logic       first = 1'b1;
  logic       clk_since_reg = 1'b0;
  logic [2:0] reg_reset_ticks = '0;
  logic [3:0] core_reset_ticks = '0;
  logic [1:0] core_reset_seen = '0;
  logic       reg_rst_n_last = 1'b0;
  logic       rst_n_last = 1'b0;
  logic       test_mode_last = 1'b0;

  always_ff @(posedge step_clk) begin
    first          <= 1'b0;
    clk_since_reg  <= reg_tick ? 1'b0 : (clk_since_reg | clk_tick);
    reg_rst_n_last <= reg_rst_n;
    rst_n_last     <= rst_n;
    test_mode_last <= test_mode;

    if (reg_rst_n) begin
      reg_reset_ticks <= '0;
    end else if (reg_tick && reg_reset_ticks != 3'(REG_RESET_TICKS)) begin
      reg_reset_ticks <= reg_reset_ticks + 3'd1;
    end

    if (rst_n) begin
      core_reset_ticks <= '0;
      core_reset_seen  <= '0;
    end else begin
      if (clk_tick && core_reset_ticks != 4'(CORE_RESET_TICKS)) begin
        core_reset_ticks <= core_reset_ticks + 4'd1;
      end
      if (reg_tick && core_reset_seen != 2'(CORE_RESET_SEEN)) begin
        core_reset_seen <= core_reset_seen + 2'd1;
      end
    end
  end

  always_comb begin
    assume (clk_tick || reg_tick);
    if (reg_tick) begin
      assume (clk_since_reg);
    end
    if (first) begin
      assume (!rst_n && !reg_rst_n);
    end
    if (reg_rst_n && !reg_rst_n_last) begin
      assume (reg_reset_ticks == 3'(REG_RESET_TICKS));
    end
    if (rst_n && !rst_n_last) begin
      assume (core_reset_ticks == 4'(CORE_RESET_TICKS) && core_reset_seen == 2'(CORE_RESET_SEEN));
    end
    if (!first) begin
      assume (test_mode == test_mode_last);
    end
`ifdef FUNCTION_MODE
    assume (!test_mode);
`endif
`ifdef TEST_MODE
    assume (test_mode);
`endif
  end

  // =========================================================================
  // Ports
  // =========================================================================

  always_comb begin
    assert (reference_reg_ack == mutant_reg_ack);
    assert (reference_reg_rdata == mutant_reg_rdata);
    assert (reference_cfg == mutant_cfg);
    assert (reference_commit_due == mutant_commit_due);
    assert (reference_port_hold == mutant_port_hold);
    assert (reference_test_clock_enable == mutant_test_clock_enable);
    assert (reference_collar_clear == mutant_collar_clear);
    assert (reference_command == mutant_command);
  end

  // Reachability: a start is accepted under the rules above
`ifdef REACH_START
  always_comb begin
    assert (!reference_ctrl.clear_pending);
  end
`endif

`ifndef PORTS_ONLY

  // =========================================================================
  // Register relation
  // =========================================================================

  // Registers without reset start equal in both copies
  always_comb begin
    if (first) begin
      assume (reference_port.hold_write == mutant_port.hold_write);
      assume (reference_port.hold_address == mutant_port.hold_address);
      assume (reference_port.hold_wdata == mutant_port.hold_wdata);
      assume (reference_port.read_hold == mutant_port.read_hold);
    end
  end

  // Register port, both sides
  always_comb begin
    assert (reference_port.port_state == mutant_port.port_state);
    assert (reference_port.request_level == mutant_port.request_level);
    assert (reference_port.reg_ack == mutant_port.reg_ack);
    assert (reference_port.reg_rdata == mutant_port.reg_rdata);
    assert (reference_port.hold_write == mutant_port.hold_write);
    assert (reference_port.hold_address == mutant_port.hold_address);
    assert (reference_port.hold_wdata == mutant_port.hold_wdata);
    assert (reference_port.u_ack_sync.metastable == mutant_port.u_ack_sync.metastable);
    assert (reference_port.u_ack_sync.q == mutant_port.u_ack_sync.q);
    assert (reference_port.u_alive_sync.metastable == mutant_port.u_alive_sync.metastable);
    assert (reference_port.u_alive_sync.q == mutant_port.u_alive_sync.q);
    assert (reference_port.u_request_sync.metastable == mutant_port.u_request_sync.metastable);
    assert (reference_port.u_request_sync.q == mutant_port.u_request_sync.q);
    assert (reference_port.ack_level == mutant_port.ack_level);
    assert (reference_port.core_alive == mutant_port.core_alive);
    assert (reference_port.read_hold == mutant_port.read_hold);
  end

  // Register file
  always_comb begin
    assert (reference_port.u_reg_file.mbist_start == mutant_port.u_reg_file.mbist_start);
    assert (reference_port.u_reg_file.commit_pending == mutant_port.u_reg_file.commit_pending);
    assert (reference_port.u_reg_file.write_dropped == mutant_port.u_reg_file.write_dropped);
    assert (reference_port.u_reg_file.commit_line == mutant_port.u_reg_file.commit_line);
    assert (reference_port.u_reg_file.applied_line == mutant_port.u_reg_file.applied_line);
    assert (reference_port.u_reg_file.snapshot_line == mutant_port.u_reg_file.snapshot_line);
    assert (reference_port.u_reg_file.pixel_clamp_count == mutant_port.u_reg_file.pixel_clamp_count);
    assert (reference_port.u_reg_file.post_clamp_count == mutant_port.u_reg_file.post_clamp_count);
    assert (reference_port.u_reg_file.look_clamp_count == mutant_port.u_reg_file.look_clamp_count);
    assert (reference_port.u_reg_file.tile_wait_count == mutant_port.u_reg_file.tile_wait_count);
    assert (reference_port.u_reg_file.applied_count == mutant_port.u_reg_file.applied_count);
    assert (reference_port.u_reg_file.late_count == mutant_port.u_reg_file.late_count);
    assert (reference_port.u_reg_file.pix_framing_count == mutant_port.u_reg_file.pix_framing_count);
    assert (reference_port.u_reg_file.att_framing_count == mutant_port.u_reg_file.att_framing_count);
    assert (reference_port.u_reg_file.dem_framing_count == mutant_port.u_reg_file.dem_framing_count);
    assert (reference_port.u_reg_file.geom_cycles_max == mutant_port.u_reg_file.geom_cycles_max);
    for (int i = 0; i < 18; i++) begin
      assert (reference_port.u_reg_file.shadow[i] == mutant_port.u_reg_file.shadow[i]);
      assert (reference_port.u_reg_file.active[i] == mutant_port.u_reg_file.active[i]);
    end
    for (int i = 0; i < 4; i++) begin
      assert (reference_port.u_reg_file.snapshot_q[i] == mutant_port.u_reg_file.snapshot_q[i]);
    end
    for (int i = 0; i < 3; i++) begin
      assert (reference_port.u_reg_file.bias_applied[i] == mutant_port.u_reg_file.bias_applied[i]);
    end
  end

  // Self-test sequencer
  always_comb begin
    assert (reference_ctrl.start_pending == mutant_ctrl.start_pending);
    assert (reference_ctrl.busy == mutant_ctrl.busy);
    assert (reference_ctrl.done == mutant_ctrl.done);
    assert (reference_ctrl.refused == mutant_ctrl.refused);
    assert (reference_ctrl.phase == mutant_ctrl.phase);
    assert (reference_ctrl.element == mutant_ctrl.element);
    assert (reference_ctrl.address == mutant_ctrl.address);
    assert (reference_ctrl.second == mutant_ctrl.second);
    assert (reference_ctrl.drain_count == mutant_ctrl.drain_count);
    assert (reference_ctrl.command == mutant_ctrl.command);
    assert (reference_ctrl.clear_pending == mutant_ctrl.clear_pending);
    assert (reference_ctrl.record_valid == mutant_ctrl.record_valid);
    assert (reference_ctrl.record_macro == mutant_ctrl.record_macro);
    assert (reference_ctrl.record_tag == mutant_ctrl.record_tag);
    for (int i = 0; i < 5; i++) begin
      assert (reference_ctrl.access_tag[i] == mutant_ctrl.access_tag[i]);
    end
  end

  // Start pipeline: the start register follows a write access, the start is
  // pending for one cycle with no test running, and clear_pending follows it
  // with the test in its lead cycle.
`ifndef DROP_START_PIPELINE
  always_comb begin
    if (reference_port.u_reg_file.mbist_start) begin
      assert (reference_port.ack_level);
    end
    if (reference_ctrl.start_pending) begin
      assert (!reference_ctrl.busy);
    end
    if (reference_ctrl.clear_pending) begin
      assert (reference_ctrl.busy && reference_ctrl.phase == 3'd1);
    end
  end
`endif

  // The sequencer leaves its idle phase exactly while busy
`ifndef DROP_PHASE
  always_comb begin
    assert (reference_ctrl.busy == (reference_ctrl.phase != 3'd0));
  end
`endif

  // Reset synchronizers fill from their first stage
`ifndef DROP_SYNC_FILL
  always_comb begin
    assert (!u_core_reset.stages[1] || u_core_reset.stages[0]);
    assert (!u_port_reset.stages[1] || u_port_reset.stages[0]);
  end
`endif

  // The core reset clears the core side at once, and after one and two
  // reg_clk edges the reg_clk side's copies of its levels
`ifndef DROP_CORE_RESET_SEEN
  always_comb begin
    if (!rst_n) begin
      assert (!core_rst_n);
    end
    if (!core_rst_n) begin
      assert (!reference_port.ack_level && !reference_port.core_alive && !reference_port.request_seen);
    end
    if (!rst_n && core_reset_seen >= 2'd1) begin
      assert (!reference_port.u_ack_sync.metastable && !reference_port.u_alive_sync.metastable);
    end
    if (!rst_n && core_reset_seen >= 2'd2) begin
      assert (!reference_port.ack_seen && !reference_port.core_alive_seen);
    end
  end
`endif

  // No access in the cycle after a start is accepted
  always_comb begin
    assert (!(reference_port.access && reference_ctrl.clear_pending));
  end

`endif

endmodule
