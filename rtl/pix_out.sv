// ===========================================================================
// pix_out.sv -- output buffer, word packing, line and block marks
// ===========================================================================

module pix_out #(
  parameter int BUFFER_WORDS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Resampled pixels
  input  logic        pixel_valid,
  input  logic [11:0] pixel_value,
  input  logic [3:0]  pixel_flags,

  // Output port
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [63:0] pix_out_data,
  output logic        pix_out_sol,
  output logic        pix_out_block,

  // Four credits back to the issue stage
  output logic        credit_return
);

  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);
  localparam int COUNT_BITS   = $clog2(BUFFER_WORDS + 1);

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------

  logic [1:0]  pack_count;
  logic [47:0] pack_pixels;
  logic [8:0]  word_index;
  logic [3:0]  line_index;
  logic        word_push;
  logic [65:0] word_entry;
  logic        word_clock;
  logic [2:0]  slot_clock;

  assign word_push  = pixel_valid && (pack_count == 2'd3);
  assign word_entry = {(word_index == 9'd0) && (line_index == 4'd0), word_index == 9'd0, pixel_flags, pixel_value, pack_pixels};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
      line_index <= '0;
    end else if (pixel_valid) begin
      pack_count <= pack_count + 2'd1;
      if (word_push && (word_index == 9'd511)) begin
        line_index <= line_index + 4'd1;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_push),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 9'd1;
    end
  end

  // Constant slices, since one reader of the RTL took the variable part
  // select at the width of the count and dropped pixels 1 and 2
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_valid && (pack_count == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      pack_pixels[16*slot +: 16] <= {pixel_flags, pixel_value};
    end
  end

  // ---------------------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------------------

  logic [BUFFER_WORDS-1:0][65:0] buffer;
  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [COUNT_BITS-1:0]         word_count;
  logic [COUNT_BITS-1:0]         count_kept;
  logic                          word_pop;
  logic [65:0]                   head;
  logic [BUFFER_WORDS-1:0]       buffer_clock;

  assign word_pop   = pix_out_valid && pix_out_ready;
  assign count_kept = word_count + {{(COUNT_BITS-1){1'b0}}, word_push};

  for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_push && (write_pointer == POINTER_BITS'(w))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[w])
    );

    always_ff @(posedge buffer_clock[w]) begin
      buffer[w] <= word_entry;
    end
  end

  // pix_out_ready arrives late, so it only selects between two prepared counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      word_count    <= '0;
      pix_out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (word_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BUFFER_WORDS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (word_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BUFFER_WORDS - 1)) ? '0 : read_pointer + 1'b1;
      end
      word_count    <= word_pop ? count_kept - 1'b1 : count_kept;
      pix_out_valid <= word_pop ? (count_kept > COUNT_BITS'(1)) : (count_kept != '0);
      credit_return <= word_pop;
    end
  end

  always_comb begin
    head = '0;
    for (int w = 0; w < BUFFER_WORDS; w++) begin
      if (read_pointer == POINTER_BITS'(w)) begin
        head = buffer[w];
      end
    end
  end

  // The buffer has no reset, so the marks are qualified by the valid flop to
  // keep these control outputs known from reset on
  assign pix_out_data  = head[63:0];
  assign pix_out_sol   = pix_out_valid && head[64];
  assign pix_out_block = pix_out_valid && head[65];

  // The credits at the issue stage keep the buffer from overflowing
  a_buffer_room: assert property (@(posedge clk) word_push |-> (word_count < COUNT_BITS'(BUFFER_WORDS)) || word_pop);

endmodule
