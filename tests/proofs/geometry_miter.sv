// ===========================================================================
// geometry_miter.sv -- geometry unit against its mutated copy
// ===========================================================================

module geometry_miter
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  config_t     cfg,
  input  logic        att_snap_ok,
  input  logic [31:0] att_q_w,
  input  logic [31:0] att_q_x,
  input  logic [31:0] att_q_y,
  input  logic [31:0] att_q_z,
  input  logic        commit_due,
  input  logic [1:0]  rt_half_free,
  input  logic        dem_tile_ready,
  input  logic        dem_tile_late,
  input  logic        dem_tile_active,
  input  logic        dem_tile_pending,
  input  logic [23:0] dem_origin_x,
  input  logic [23:0] dem_origin_y,
  input  logic        lookup_ready,
  input  logic        posts_valid,
  input  logic [1:0]  posts_tag,
  input  logic [63:0] posts
);

  // =========================================================================
  // Both copies
  // =========================================================================

  typedef struct packed {
    logic [15:0] next_line;
    logic        snap_take;
    logic        rt_we;
    logic        rt_half;
    logic [5:0]  rt_index;
    logic [15:0] rt_line_off;
    logic [15:0] rt_col_off;
    logic        rt_done;
    logic [15:0] rt_line;
    logic        geometry_busy;
    logic [15:0] geom_cycles;
    logic        tile_active;
    logic        tile_pending;
    logic        look_clamp_inc;
    logic        post_clamp_inc;
    logic        tile_wait_inc;
    logic        lookup_valid;
    logic [5:0]  lookup_row;
    logic [5:0]  lookup_column;
    logic [1:0]  lookup_tag;
  } ports_t;

  ports_t reference_ports;
  ports_t mutant_ports;

  geometry reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .next_line        (reference_ports.next_line),
    .att_snap_ok      (att_snap_ok),
    .att_q_w          (att_q_w),
    .att_q_x          (att_q_x),
    .att_q_y          (att_q_y),
    .att_q_z          (att_q_z),
    .commit_due       (commit_due),
    .snap_take        (reference_ports.snap_take),
    .rt_half_free     (rt_half_free),
    .rt_we            (reference_ports.rt_we),
    .rt_half          (reference_ports.rt_half),
    .rt_index         (reference_ports.rt_index),
    .rt_line_off      (reference_ports.rt_line_off),
    .rt_col_off       (reference_ports.rt_col_off),
    .rt_done          (reference_ports.rt_done),
    .rt_line          (reference_ports.rt_line),
    .geometry_busy    (reference_ports.geometry_busy),
    .geom_cycles      (reference_ports.geom_cycles),
    .tile_active      (reference_ports.tile_active),
    .tile_pending     (reference_ports.tile_pending),
    .look_clamp_inc   (reference_ports.look_clamp_inc),
    .post_clamp_inc   (reference_ports.post_clamp_inc),
    .tile_wait_inc    (reference_ports.tile_wait_inc),
    .dem_tile_ready   (dem_tile_ready),
    .dem_tile_late    (dem_tile_late),
    .dem_tile_active  (dem_tile_active),
    .dem_tile_pending (dem_tile_pending),
    .dem_origin_x     (dem_origin_x),
    .dem_origin_y     (dem_origin_y),
    .lookup_valid     (reference_ports.lookup_valid),
    .lookup_row       (reference_ports.lookup_row),
    .lookup_column    (reference_ports.lookup_column),
    .lookup_tag       (reference_ports.lookup_tag),
    .lookup_ready     (lookup_ready),
    .posts_valid      (posts_valid),
    .posts_tag        (posts_tag),
    .posts            (posts)
  );

  geometry_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .next_line        (mutant_ports.next_line),
    .att_snap_ok      (att_snap_ok),
    .att_q_w          (att_q_w),
    .att_q_x          (att_q_x),
    .att_q_y          (att_q_y),
    .att_q_z          (att_q_z),
    .commit_due       (commit_due),
    .snap_take        (mutant_ports.snap_take),
    .rt_half_free     (rt_half_free),
    .rt_we            (mutant_ports.rt_we),
    .rt_half          (mutant_ports.rt_half),
    .rt_index         (mutant_ports.rt_index),
    .rt_line_off      (mutant_ports.rt_line_off),
    .rt_col_off       (mutant_ports.rt_col_off),
    .rt_done          (mutant_ports.rt_done),
    .rt_line          (mutant_ports.rt_line),
    .geometry_busy    (mutant_ports.geometry_busy),
    .geom_cycles      (mutant_ports.geom_cycles),
    .tile_active      (mutant_ports.tile_active),
    .tile_pending     (mutant_ports.tile_pending),
    .look_clamp_inc   (mutant_ports.look_clamp_inc),
    .post_clamp_inc   (mutant_ports.post_clamp_inc),
    .tile_wait_inc    (mutant_ports.tile_wait_inc),
    .dem_tile_ready   (dem_tile_ready),
    .dem_tile_late    (dem_tile_late),
    .dem_tile_active  (dem_tile_active),
    .dem_tile_pending (dem_tile_pending),
    .dem_origin_x     (dem_origin_x),
    .dem_origin_y     (dem_origin_y),
    .lookup_valid     (mutant_ports.lookup_valid),
    .lookup_row       (mutant_ports.lookup_row),
    .lookup_column    (mutant_ports.lookup_column),
    .lookup_tag       (mutant_ports.lookup_tag),
    .lookup_ready     (lookup_ready),
    .posts_valid      (posts_valid),
    .posts_tag        (posts_tag),
    .posts            (posts)
  );

  // =========================================================================
  // Common start
  // =========================================================================

  // Set by the reset cycle, so it marks the first cycle after it.
  logic initial_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_step <= 1'b1;
    end else begin
      initial_step <= 1'b0;
    end
  end

  // Functional mode only. With scan_en high every gate is open, and the
  // result stage writes invalid products whose shift came from power-up.
  always_comb begin
    assume (!scan_en);
  end

  // Registers without reset start equal in both copies, except the three
  // shift registers of the multiplier, which start free in each.
  always_comb begin
    if (initial_step) begin
      for (int i = 0; i < 4; i++) begin
        assume (reference.quaternion[i] == mutant.quaternion[i]);
        assume (reference.slot_z[i] == mutant.slot_z[i]);
        assume (reference.slot_r[i] == mutant.slot_r[i]);
        assume (reference.slot_e[i] == mutant.slot_e[i]);
        assume (reference.slot_u0[i] == mutant.slot_u0[i]);
        assume (reference.slot_u1[i] == mutant.slot_u1[i]);
        assume (reference.slot_top[i] == mutant.slot_top[i]);
        assume (reference.slot_bot[i] == mutant.slot_bot[i]);
        assume (reference.slot_pu[i] == mutant.slot_pu[i]);
        assume (reference.slot_pv[i] == mutant.slot_pv[i]);
      end
      for (int i = 0; i < 9; i++) begin
        assume (reference.matrix[i] == mutant.matrix[i]);
      end
      for (int i = 0; i < 3; i++) begin
        assume (reference.look[i] == mutant.look[i]);
      end
      assume (reference.nominal == mutant.nominal);
      assume (reference.accumulator == mutant.accumulator);
      assume (reference.column_offset == mutant.column_offset);
      assume (reference.rt_index == mutant.rt_index);
      assume (reference.rt_line_off == mutant.rt_line_off);
      assume (reference.rt_col_off == mutant.rt_col_off);
      assume (reference.u_multiplier.u_operands.q == mutant.u_multiplier.u_operands.q);
      assume (reference.u_multiplier.u_partials.q == mutant.u_multiplier.u_partials.q);
      assume (reference.u_multiplier.product == mutant.u_multiplier.product);
      assume (reference.u_multiplier.operand_tag == mutant.u_multiplier.operand_tag);
      assume (reference.u_multiplier.partial_tag == mutant.u_multiplier.partial_tag);
      assume (reference.u_multiplier.product_tag == mutant.u_multiplier.product_tag);
    end
  end

  // =========================================================================
  // Ports
  // =========================================================================

  always_comb begin
    assert (reference_ports.next_line == mutant_ports.next_line);
    assert (reference_ports.snap_take == mutant_ports.snap_take);
    assert (reference_ports.rt_we == mutant_ports.rt_we);
    assert (reference_ports.rt_half == mutant_ports.rt_half);
    assert (reference_ports.rt_index == mutant_ports.rt_index);
    assert (reference_ports.rt_line_off == mutant_ports.rt_line_off);
    assert (reference_ports.rt_col_off == mutant_ports.rt_col_off);
    assert (reference_ports.rt_done == mutant_ports.rt_done);
    assert (reference_ports.rt_line == mutant_ports.rt_line);
    assert (reference_ports.geometry_busy == mutant_ports.geometry_busy);
    assert (reference_ports.geom_cycles == mutant_ports.geom_cycles);
    assert (reference_ports.tile_active == mutant_ports.tile_active);
    assert (reference_ports.tile_pending == mutant_ports.tile_pending);
    assert (reference_ports.look_clamp_inc == mutant_ports.look_clamp_inc);
    assert (reference_ports.post_clamp_inc == mutant_ports.post_clamp_inc);
    assert (reference_ports.tile_wait_inc == mutant_ports.tile_wait_inc);
    assert (reference_ports.lookup_valid == mutant_ports.lookup_valid);
    assert (reference_ports.lookup_row == mutant_ports.lookup_row);
    assert (reference_ports.lookup_column == mutant_ports.lookup_column);
    assert (reference_ports.lookup_tag == mutant_ports.lookup_tag);
  end

`ifndef PORTS_ONLY

  // =========================================================================
  // Register relation
  // =========================================================================

  // Snapshot and sequencer
  always_comb begin
    assert (reference.phase == mutant.phase);
    assert (reference.matrix_index == mutant.matrix_index);
    assert (reference.matrix_done == mutant.matrix_done);
    assert (reference.step == mutant.step);
    assert (reference.slot == mutant.slot);
    assert (reference.index == mutant.index);
    assert (reference.iteration == mutant.iteration);
    assert (reference.group_base == mutant.group_base);
    assert (reference.next_line == mutant.next_line);
    assert (reference.program_line == mutant.program_line);
    assert (reference.commit_applied == mutant.commit_applied);
    assert (reference.setup_position == mutant.setup_position);
    assert (reference.setup_position_y == mutant.setup_position_y);
    assert (reference.setup_nominal == mutant.setup_nominal);
    assert (reference.wait_counted == mutant.wait_counted);
    assert (reference.tile_wait_inc == mutant.tile_wait_inc);
    assert (reference.cycle_count == mutant.cycle_count);
    assert (reference.geom_cycles == mutant.geom_cycles);
  end

`ifndef DROP_ITERATION_IDLE
  // The height iteration is cleared at the end of every ray group, so it is
  // 0 outside the ray phase. The unit's phase type is not visible here, and
  // PHASE_RAYS is its fourth value.
  localparam logic [2:0] RAYS = 3'd3;

  always_comb begin
    if (reference.phase != RAYS) begin
      assert (reference.iteration == 2'd0);
    end
  end
`endif

  // Working registers
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assert (reference.quaternion[i] == mutant.quaternion[i]);
    end
    for (int i = 0; i < 9; i++) begin
      assert (reference.matrix[i] == mutant.matrix[i]);
    end
    for (int i = 0; i < 3; i++) begin
      assert (reference.look[i] == mutant.look[i]);
    end
    assert (reference.nominal == mutant.nominal);
    assert (reference.position_x == mutant.position_x);
    assert (reference.position_y == mutant.position_y);
    assert (reference.accumulator == mutant.accumulator);
  end

  // Ray slots
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assert (reference.slot_z[i] == mutant.slot_z[i]);
      assert (reference.slot_r[i] == mutant.slot_r[i]);
      assert (reference.slot_e[i] == mutant.slot_e[i]);
      assert (reference.slot_u0[i] == mutant.slot_u0[i]);
      assert (reference.slot_u1[i] == mutant.slot_u1[i]);
      assert (reference.slot_top[i] == mutant.slot_top[i]);
      assert (reference.slot_bot[i] == mutant.slot_bot[i]);
      assert (reference.slot_pu[i] == mutant.slot_pu[i]);
      assert (reference.slot_pv[i] == mutant.slot_pv[i]);
      assert (reference.slot_clamped[i] == mutant.slot_clamped[i]);
      assert (reference.outstanding[i] == mutant.outstanding[i]);
    end
  end

  // Ray table and status
  always_comb begin
    assert (reference.column_offset == mutant.column_offset);
    assert (reference.rt_index == mutant.rt_index);
    assert (reference.rt_line_off == mutant.rt_line_off);
    assert (reference.rt_col_off == mutant.rt_col_off);
    assert (reference.rt_we == mutant.rt_we);
    assert (reference.rt_done == mutant.rt_done);
    assert (reference.post_clamp_inc == mutant.post_clamp_inc);
    assert (reference.look_clamp_inc == mutant.look_clamp_inc);
    assert (reference.geometry_busy == mutant.geometry_busy);
  end

  // Multiplier pipeline, compared as whole register words, since the
  // solver merges a word but not the slices that are read from it
  always_comb begin
    assert (reference.u_multiplier.operand_valid == mutant.u_multiplier.operand_valid);
    assert (reference.u_multiplier.partial_valid == mutant.u_multiplier.partial_valid);
    assert (reference.u_multiplier.product_valid == mutant.u_multiplier.product_valid);
    assert (reference.u_multiplier.u_operands.q == mutant.u_multiplier.u_operands.q);
    assert (reference.u_multiplier.u_partials.q == mutant.u_multiplier.u_partials.q);
    assert (reference.u_multiplier.product == mutant.u_multiplier.product);
    assert (reference.u_multiplier.operand_tag == mutant.u_multiplier.operand_tag);
    assert (reference.u_multiplier.partial_tag == mutant.u_multiplier.partial_tag);
    assert (reference.u_multiplier.product_tag == mutant.u_multiplier.product_tag);
  end

  // A shift of 28 in the mutant stands for 30, since the multiplier takes
  // every shift it does not build as 30. Only a valid stage is compared.
  function automatic logic shift_pair(input logic [4:0] reference_shift, input logic [4:0] mutant_shift);
    return (reference_shift == mutant_shift) || ((reference_shift == 5'd30) && (mutant_shift == 5'd28));
  endfunction

`ifndef DROP_SHIFT_PAIRS
  always_comb begin
    if (reference.u_multiplier.operand_valid) begin
      assert (shift_pair(reference.u_multiplier.operand_shift, mutant.u_multiplier.operand_shift));
    end
    if (reference.u_multiplier.partial_valid) begin
      assert (shift_pair(reference.u_multiplier.partial_shift, mutant.u_multiplier.partial_shift));
    end
    if (reference.u_multiplier.product_valid) begin
      assert (shift_pair(reference.u_multiplier.product_shift, mutant.u_multiplier.product_shift));
    end
  end
`endif

  // The result is read only while it is valid. Stating its equality lets
  // the solver merge the two writeback paths.
  always_comb begin
    if (reference.u_multiplier.product_valid) begin
      assert (reference.product == mutant.product);
    end
  end

`endif

endmodule
