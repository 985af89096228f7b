// ===========================================================================
// resampler.sv -- 4x4 cubic convolution, vertical pass first
// ===========================================================================

module resampler #(
  parameter int KERNEL_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Phases of the slot in F5, registered beside the taps
  input  logic         tap_load,
  input  logic [4:0]   row_phase,
  input  logic [4:0]   column_phase,

  // Tap registers
  input  logic         tap_valid,
  input  logic [255:0] tap_data,

  // Resampled pixel
  output logic         pixel_valid,
  output logic [11:0]  pixel_value,
  output logic [3:0]   pixel_flags
);

  // ---------------------------------------------------------------------------
  // Stage 1: row weights
  // ---------------------------------------------------------------------------

  logic        weight_clock;
  logic [39:0] row_weights_next;
  logic [27:0] row_weights;
  logic [4:0]  column_phase_held;

  cubic_weights u_row_weights (
    .phase   (row_phase),
    .weights (row_weights_next)
  );

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  // Outer weights are never positive and inner ones never negative, so
  // the multipliers take magnitudes: taps 1 and 2 in 9 bits, 0 and 3 in 5.
  function automatic logic [27:0] magnitudes(input logic [4:0] outer_low, input logic [8:0] inner_low, input logic [8:0] inner_high, input logic [4:0] outer_high);
    return {5'd0 - outer_high, inner_high, inner_low, 5'd0 - outer_low};
  endfunction

  always_ff @(posedge weight_clock) begin
    row_weights       <= magnitudes(row_weights_next[4:0], row_weights_next[18:10], row_weights_next[28:20], row_weights_next[34:30]);
    column_phase_held <= column_phase;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: vertical pass, KERNEL_COLUMNS columns a cycle
  // ---------------------------------------------------------------------------

  function automatic logic signed [23:0] column_sum(input logic [47:0] column_taps, input logic [27:0] weights);
    logic [20:0] inner_low;
    logic [20:0] inner_high;
    logic [16:0] outer_low;
    logic [16:0] outer_high;
    inner_low  = column_taps[23:12] * weights[13:5];
    inner_high = column_taps[35:24] * weights[22:14];
    outer_low  = column_taps[11:0] * weights[4:0];
    outer_high = column_taps[47:36] * weights[27:23];
    return 24'(inner_low) + 24'(inner_high) - 24'(outer_low) - 24'(outer_high);
  endfunction

  logic [47:0]        column_taps [4];
  logic [3:0]         tap_flags;
  logic [39:0]        column_weights_next;
  logic [27:0]        column_weights;
  logic signed [23:0] vertical [4];
  logic [3:0]         vertical_flags;
  logic               vertical_valid;
  logic               first_clock;

  always_comb begin
    tap_flags = '0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 4; i++) begin
        column_taps[n][12*i +: 12] = tap_data[16*(4*i + n) +: 12];
        tap_flags                  = tap_flags | tap_data[16*(4*i + n) + 12 +: 4];
      end
    end
  end

  cubic_weights u_column_weights (
    .phase   (column_phase_held),
    .weights (column_weights_next)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    column_weights <= magnitudes(column_weights_next[4:0], column_weights_next[18:10], column_weights_next[28:20], column_weights_next[34:30]);
    vertical_flags <= tap_flags;
  end

  if (KERNEL_COLUMNS == 4) begin : g_four_columns
    logic signed [23:0] column [4];

    always_ff @(posedge first_clock) begin
      for (int n = 0; n < 4; n++) begin
        column[n] <= column_sum(column_taps[n], row_weights);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vertical_valid <= 1'b0;
      end else begin
        vertical_valid <= tap_valid;
      end
    end

    assign vertical = column;
  end else begin : g_two_columns
    // Columns 0 and 1 in the first cycle, 2 and 3 in the second; the taps
    // are held because the issue stage spaces pixels two cycles apart.
    logic               second_half;
    logic               second_clock;
    logic signed [23:0] column_low  [2];
    logic signed [23:0] column_high [2];

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_half),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge first_clock) begin
      for (int n = 0; n < 2; n++) begin
        column_low[n] <= column_sum(column_taps[n], row_weights);
      end
    end

    always_ff @(posedge second_clock) begin
      for (int n = 0; n < 2; n++) begin
        column_high[n] <= column_sum(column_taps[n + 2], row_weights);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_half    <= 1'b0;
        vertical_valid <= 1'b0;
      end else begin
        second_half    <= tap_valid;
        vertical_valid <= second_half;
      end
    end

    assign vertical = '{column_low[0], column_low[1], column_high[0], column_high[1]};
  end

  // ---------------------------------------------------------------------------
  // Stage 3: horizontal products
  // ---------------------------------------------------------------------------

  logic               product_clock;
  logic signed [33:0] product [4];
  logic [3:0]         product_flags;
  logic               product_valid;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (vertical_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  // Products of taps 0 and 3 are held as magnitudes and subtracted in the sum
  always_ff @(posedge product_clock) begin
    product[0]    <= vertical[0] * $signed({1'b0, column_weights[4:0]});
    product[1]    <= vertical[1] * $signed({1'b0, column_weights[13:5]});
    product[2]    <= vertical[2] * $signed({1'b0, column_weights[22:14]});
    product[3]    <= vertical[3] * $signed({1'b0, column_weights[27:23]});
    product_flags <= vertical_flags;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sum and round to nearest, ties up
  // ---------------------------------------------------------------------------

  logic               sum_clock;
  logic signed [19:0] rounded_next;
  logic signed [19:0] rounded;
  logic [3:0]         rounded_flags;
  logic               rounded_valid;

  assign rounded_next = 20'((36'(product[1]) + 36'(product[2]) - 36'(product[0]) - 36'(product[3]) + 36'sd32768) >>> 16);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    rounded       <= rounded_next;
    rounded_flags <= product_flags;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: clamp to 12 bits
  // ---------------------------------------------------------------------------

  logic pixel_clock;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (rounded_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    if (rounded < 0) begin
      pixel_value <= 12'd0;
    end else if (rounded > 20'sd4095) begin
      pixel_value <= 12'd4095;
    end else begin
      pixel_value <= rounded[11:0];
    end
    pixel_flags <= rounded_flags;
  end

  function automatic logic outer_fits(input logic [9:0] weight);
    return ($signed(weight) >= -10'sd31) && ($signed(weight) <= 10'sd0);
  endfunction

  // Row weights are taken at the tap load and column weights one cycle later
  a_row_weight_range: assert property (@(posedge clk) disable iff (!rst_n) tap_load |->
    outer_fits(row_weights_next[9:0]) && outer_fits(row_weights_next[39:30]) && !row_weights_next[19] && !row_weights_next[29]);
  a_column_weight_range: assert property (@(posedge clk) disable iff (!rst_n) tap_valid |->
    outer_fits(column_weights_next[9:0]) && outer_fits(column_weights_next[39:30]) && !column_weights_next[19] && !column_weights_next[29]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      pixel_valid   <= 1'b0;
    end else begin
      product_valid <= vertical_valid;
      rounded_valid <= product_valid;
      pixel_valid   <= rounded_valid;
    end
  end

endmodule
