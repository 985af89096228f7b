// ===========================================================================
// tap_network.sv -- read-data capture, row rotation, column select
// ===========================================================================

module tap_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bank read data, F4, and its capture for the self-test compare
  input  logic [255:0] read_data,
  input  logic [3:0]   capture_shift,
  output logic [255:0] captured,

  // Selects for F5
  input  logic         tap_load,
  input  logic [7:0]   select_bank,
  input  logic [7:0]   select_pixel,
  input  logic [15:0]  select_capture,
  input  logic [2:0]   select_latency,

  // Tap registers, row i and column n at bits 16 (4i + n)
  output logic         tap_valid,
  output logic [255:0] tap_data,
  output logic [2:0]   tap_latency
);

  // ---------------------------------------------------------------------------
  // Capture beside each bank
  // ---------------------------------------------------------------------------

  // The capture registers load every cycle with no enable, to keep the F4
  // path free of logic. This is correct because the bank holds its read data
  // until the next read.
  logic [63:0]      capture [4];
  logic [3:0][63:0] window_word;
  logic [3:0]       window_clock;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      capture[b] <= read_data[64*b +: 64];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_captured
    assign captured[64*b +: 64] = capture[b];
  end

  for (genvar b = 0; b < 4; b++) begin : g_window
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_shift[b]),
      .test_enable (scan_en),
      .gated_clk   (window_clock[b])
    );

    always_ff @(posedge window_clock[b]) begin
      window_word[b] <= capture[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Column select per bank, then row rotation
  // ---------------------------------------------------------------------------

  logic [15:0]  bank_column [4][4];
  logic [255:0] tap_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 4; n++) begin
        logic [63:0] word;
        word = select_capture[4*b + n] ? capture[b] : window_word[b];
        bank_column[b][n] = word[16*select_pixel[2*n +: 2] +: 16];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int n = 0; n < 4; n++) begin
        tap_next[16*(4*i + n) +: 16] = bank_column[select_bank[2*i +: 2]][n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------

  logic         tap_clock;
  logic [255:0] tap_reg;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_reg <= tap_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid   <= 1'b0;
      tap_latency <= '0;
    end else begin
      tap_valid   <= tap_load;
      tap_latency <= tap_load ? select_latency : 3'd0;
    end
  end

  assign tap_data = tap_reg;

  a_fetch_latency: assert property (@(posedge clk) disable iff (!rst_n) tap_valid |-> (tap_latency == 3'd5));

endmodule
