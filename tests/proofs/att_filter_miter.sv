// ===========================================================================
// att_filter_miter.sv -- attitude filter against its mutated copy
// ===========================================================================

module att_filter_miter
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        att_valid,
  input  logic [31:0] att_data,
  input  logic        att_start,
  input  config_t     cfg,
  input  logic [15:0] next_line,
  input  logic        snap_take
);

  localparam logic [2:0] PARSE_HOLD    = 3'd3;
  localparam logic [2:0] PARSE_PAYLOAD = 3'd4;
  localparam logic [2:0] PARSE_BUSY    = 3'd5;

  // =========================================================================
  // Both copies
  // =========================================================================

  logic        reference_att_ready;
  logic        reference_att_snap_ok;
  logic [31:0] reference_att_q [4];
  logic [31:0] reference_bias [3];
  logic        reference_applied_inc;
  logic        reference_late_inc;
  logic        reference_framing_inc;

  logic        mutant_att_ready;
  logic        mutant_att_snap_ok;
  logic [31:0] mutant_att_q [4];
  logic [31:0] mutant_bias [3];
  logic        mutant_applied_inc;
  logic        mutant_late_inc;
  logic        mutant_framing_inc;

  att_filter reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .att_valid       (att_valid),
    .att_data        (att_data),
    .att_start       (att_start),
    .att_ready       (reference_att_ready),
    .cfg             (cfg),
    .next_line       (next_line),
    .snap_take       (snap_take),
    .att_snap_ok     (reference_att_snap_ok),
    .att_q_w         (reference_att_q[0]),
    .att_q_x         (reference_att_q[1]),
    .att_q_y         (reference_att_q[2]),
    .att_q_z         (reference_att_q[3]),
    .bias_x          (reference_bias[0]),
    .bias_y          (reference_bias[1]),
    .bias_z          (reference_bias[2]),
    .att_applied_inc (reference_applied_inc),
    .att_late_inc    (reference_late_inc),
    .att_framing_inc (reference_framing_inc)
  );

  att_filter_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .att_valid       (att_valid),
    .att_data        (att_data),
    .att_start       (att_start),
    .att_ready       (mutant_att_ready),
    .cfg             (cfg),
    .next_line       (next_line),
    .snap_take       (snap_take),
    .att_snap_ok     (mutant_att_snap_ok),
    .att_q_w         (mutant_att_q[0]),
    .att_q_x         (mutant_att_q[1]),
    .att_q_y         (mutant_att_q[2]),
    .att_q_z         (mutant_att_q[3]),
    .bias_x          (mutant_bias[0]),
    .bias_y          (mutant_bias[1]),
    .bias_z          (mutant_bias[2]),
    .att_applied_inc (mutant_applied_inc),
    .att_late_inc    (mutant_late_inc),
    .att_framing_inc (mutant_framing_inc)
  );

  // =========================================================================
  // Ports
  // =========================================================================

  always_comb begin
    assert (reference_att_ready == mutant_att_ready);
    assert (reference_att_snap_ok == mutant_att_snap_ok);
    assert (reference_applied_inc == mutant_applied_inc);
    assert (reference_late_inc == mutant_late_inc);
    assert (reference_framing_inc == mutant_framing_inc);
    for (int i = 0; i < 4; i++) begin
      assert (reference_att_q[i] == mutant_att_q[i]);
    end
    for (int i = 0; i < 3; i++) begin
      assert (reference_bias[i] == mutant_bias[i]);
    end
  end

`ifndef PORTS_ONLY

  // =========================================================================
  // Register relation
  // =========================================================================

  // Parser
  always_comb begin
    assert (reference.parse_state == mutant.parse_state);
    assert (reference.att_ready == mutant.att_ready);
    assert (reference.record_tag == mutant.record_tag);
    assert (reference.payload_index == mutant.payload_index);
    assert (reference.att_late_inc == mutant.att_late_inc);
    assert (reference.att_framing_inc == mutant.att_framing_inc);
    assert (reference.att_applied_inc == mutant.att_applied_inc);
  end

  // Record type after a header
`ifndef DROP_TYPE_STATES
  always_comb begin
    if (reference.parse_state inside {PARSE_HOLD, PARSE_PAYLOAD, PARSE_BUSY}) begin
      assert (reference.record_type == mutant.record_type);
    end
  end
`endif

  // The program runs only in the busy state
`ifndef DROP_BUSY_RUN
  always_comb begin
    if (reference.running) begin
      assert (reference.parse_state == PARSE_BUSY);
    end
  end
`endif

  // Sequencer and multiplier
  always_comb begin
    assert (reference.running == mutant.running);
    assert (reference.pc == mutant.pc);
    assert (reference.multiply_busy == mutant.multiply_busy);
    assert (reference.digit_index == mutant.digit_index);
    assert (reference.multiplicand == mutant.multiplicand);
    assert (reference.multiplier == mutant.multiplier);
    assert (reference.partial == mutant.partial);
    assert (reference.multiply_tag == mutant.multiply_tag);
    assert (reference.product_valid == mutant.product_valid);
    assert (reference.product_value == mutant.product_value);
    assert (reference.product_tag == mutant.product_tag);
  end

  // Accumulate and write stages
  always_comb begin
    assert (reference.accumulator == mutant.accumulator);
    assert (reference.write_valid == mutant.write_valid);
    assert (reference.write_tag == mutant.write_tag);
    assert (reference.error_negative == mutant.error_negative);
  end

  // Operand and attitude registers
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assert (reference.v[i] == mutant.v[i]);
      assert (reference.d[i] == mutant.d[i]);
      assert (reference.q[i] == mutant.q[i]);
    end
    for (int i = 0; i < 3; i++) begin
      assert (reference.b[i] == mutant.b[i]);
    end
  end

`endif

endmodule
