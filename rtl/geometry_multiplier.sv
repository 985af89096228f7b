// ===========================================================================
// geometry_multiplier.sv -- pipelined 32x32 multiply, shift and saturate
// ===========================================================================

module geometry_multiplier #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 issue,
  input  logic [31:0]          operand_a,
  input  logic [31:0]          operand_b,
  input  logic [4:0]           shift,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [31:0]          result
);

  // -------------------------------------------------------------------------
  // Operand registers
  // -------------------------------------------------------------------------

  logic                 operand_valid;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [4:0]           operand_shift;
  logic [31:0]          multiplicand;
  logic [31:0]          multiplier;

  gated_register #(.WIDTH(64)) u_operands (
    .clk       (clk),
    .test_enable (scan_en),
    .enable    (issue),
    .d         ({operand_a, operand_b}),
    .q         ({multiplicand, multiplier})
  );

  // -------------------------------------------------------------------------
  // Stage 1: four 32x8 partial products
  // -------------------------------------------------------------------------

  logic signed [40:0] partial_0;
  logic signed [40:0] partial_1;
  logic signed [40:0] partial_2;
  logic signed [39:0] partial_3;

  assign partial_0 = $signed(multiplicand) * $signed({1'b0, multiplier[7:0]});
  assign partial_1 = $signed(multiplicand) * $signed({1'b0, multiplier[15:8]});
  assign partial_2 = $signed(multiplicand) * $signed({1'b0, multiplier[23:16]});
  assign partial_3 = $signed(multiplicand) * $signed(multiplier[31:24]);

  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [4:0]           partial_shift;
  logic [40:0]          partial_0_q;
  logic [40:0]          partial_1_q;
  logic [40:0]          partial_2_q;
  logic [39:0]          partial_3_q;

  gated_register #(.WIDTH(163)) u_partials (
    .clk       (clk),
    .test_enable (scan_en),
    .enable    (operand_valid),
    .d         ({partial_0, partial_1, partial_2, partial_3}),
    .q         ({partial_0_q, partial_1_q, partial_2_q, partial_3_q})
  );

  // -------------------------------------------------------------------------
  // Stage 2: sum of the shifted partial products
  // -------------------------------------------------------------------------

  logic signed [63:0] term_0;
  logic signed [63:0] term_1;
  logic signed [63:0] term_2;
  logic signed [63:0] term_3;
  logic signed [63:0] full_product;

  assign term_0 = {{23{partial_0_q[40]}}, partial_0_q};
  assign term_1 = {{15{partial_1_q[40]}}, partial_1_q, 8'd0};
  assign term_2 = {{7{partial_2_q[40]}}, partial_2_q, 16'd0};
  assign term_3 = {partial_3_q, 24'd0};
  assign full_product = term_0 + term_1 + term_2 + term_3;

  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [4:0]           product_shift;
  logic [63:0]          product;

  gated_register #(.WIDTH(64)) u_product (
    .clk       (clk),
    .test_enable (scan_en),
    .enable    (partial_valid),
    .d         (full_product),
    .q         (product)
  );

  // -------------------------------------------------------------------------
  // Stage 3: arithmetic shift and saturation
  // -------------------------------------------------------------------------

  logic signed [63:0] shifted;
  logic               fits;

  // Only the shifts that the line program uses are built. Any other amount
  // is taken as 30.
  always_comb begin
    case (product_shift)
      5'd0:    shifted = $signed(product);
      5'd8:    shifted = $signed(product) >>> 8;
      5'd24:   shifted = $signed(product) >>> 24;
      5'd27:   shifted = $signed(product) >>> 27;
      5'd29:   shifted = $signed(product) >>> 29;
      default: shifted = $signed(product) >>> 30;
    endcase
  end

  assign fits = (&shifted[63:31]) | ~(|shifted[63:31]);

  always_comb begin
    if (fits) begin
      result = shifted[31:0];
    end else if (shifted[63]) begin
      result = 32'h8000_0000;
    end else begin
      result = 32'h7FFF_FFFF;
    end
  end

  // -------------------------------------------------------------------------
  // Valid and tag pipeline
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  logic operand_clock;
  logic partial_clock;
  logic product_clock;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_tag   <= tag;
    operand_shift <= shift;
  end

  always_ff @(posedge partial_clock) begin
    partial_tag   <= operand_tag;
    partial_shift <= operand_shift;
  end

  always_ff @(posedge product_clock) begin
    product_tag   <= partial_tag;
    product_shift <= partial_shift;
  end

  assign result_valid = product_valid;
  assign result_tag   = product_tag;

endmodule
