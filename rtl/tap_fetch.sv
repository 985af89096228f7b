// ===========================================================================
// tap_fetch.sv -- window tags and bank read requests, F1 to F4
// ===========================================================================

module tap_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Coordinates entering F1
  input  logic        fetch_valid,
  input  logic        fetch_empty,
  input  logic        fetch_first,
  input  logic [11:0] fetch_kernel_row,
  input  logic [11:0] fetch_kernel_column,
  input  logic [8:0]  fetch_word_low,
  input  logic [4:0]  fetch_row_phase,
  input  logic [4:0]  fetch_column_phase,
  input  logic [15:0] window_bottom,

  // Bank reads, F3
  output logic [3:0]  read_enable,
  output logic [39:0] read_address,
  output logic [15:0] read_bottom,

  // Tap network, F4 and F5
  output logic [3:0]  capture_shift,
  output logic        tap_load,
  output logic [7:0]  select_bank,
  output logic [7:0]  select_pixel,
  output logic [15:0] select_capture,
  output logic [2:0]  select_latency,
  output logic [4:0]  row_phase,
  output logic [4:0]  column_phase
);

  // ---------------------------------------------------------------------------
  // F1
  // ---------------------------------------------------------------------------

  logic [2:0]  cycle_count;
  logic        f1_valid;
  logic        f1_empty;
  logic        f1_first;
  logic [11:0] f1_kernel_row;
  logic [11:0] f1_kernel_column;
  logic [8:0]  f1_word_low;
  logic [9:0]  f1_phase;
  logic [2:0]  f1_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      f1_valid    <= 1'b0;
      f1_empty    <= 1'b0;
      f1_first    <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 3'd1;
      f1_valid    <= fetch_valid;
      f1_empty    <= fetch_empty;
      f1_first    <= fetch_first;
    end
  end

  always_ff @(posedge clk) begin
    f1_kernel_row    <= fetch_kernel_row;
    f1_kernel_column <= fetch_kernel_column;
    f1_word_low      <= fetch_word_low;
    f1_phase         <= {fetch_row_phase, fetch_column_phase};
    f1_stamp         <= cycle_count;
  end

  // ---------------------------------------------------------------------------
  // F2 tag compare
  // ---------------------------------------------------------------------------

  logic [9:0] newest_tag   [4];
  logic       newest_valid [4];
  logic [9:0] older_tag    [4];
  logic       older_valid  [4];
  logic       two_words;
  logic [8:0] word_high;
  logic [3:0] column_high;
  logic [3:0] bank_needed;
  logic [3:0] bank_slot;
  logic [9:0] low_address  [4];
  logic [9:0] high_address [4];
  logic [3:0] low_newest;
  logic [3:0] high_newest;
  logic [3:0] low_hit;
  logic [3:0] high_hit;
  logic [3:0] bank_double;
  logic [3:0] bank_read;
  logic [3:0] read_high;
  logic       double_read;
  logic [15:0] use_capture;
  logic [7:0]  row_bank;
  logic [7:0]  column_pixel;

  assign two_words = f1_kernel_column[2] ^ f1_kernel_column[11];
  assign word_high = f1_word_low + {8'd0, two_words};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      column_high[n]        = f1_kernel_column[3*n + 2] ^ f1_kernel_column[2];
      column_pixel[2*n +: 2] = f1_kernel_column[3*n +: 2];
      row_bank[2*n +: 2]     = f1_kernel_row[3*n +: 2];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic newest_ok;
      logic older_ok;

      bank_needed[b] = 1'b0;
      bank_slot[b]   = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (f1_kernel_row[3*i +: 2] == 2'(b)) begin
          bank_needed[b] = 1'b1;
          bank_slot[b]   = f1_kernel_row[3*i + 2];
        end
      end

      newest_ok       = newest_valid[b] && !f1_first;
      older_ok        = older_valid[b] && !f1_first;
      low_address[b]  = {bank_slot[b], f1_word_low};
      high_address[b] = {bank_slot[b], word_high};
      low_newest[b]   = newest_ok && (newest_tag[b] == low_address[b]);
      high_newest[b]  = newest_ok && (newest_tag[b] == high_address[b]);
      low_hit[b]      = low_newest[b] || (older_ok && (older_tag[b] == low_address[b]));
      high_hit[b]     = high_newest[b] || (older_ok && (older_tag[b] == high_address[b]));
      bank_double[b]  = bank_needed[b] && two_words && !(low_hit[b] && high_hit[b]) && !low_newest[b] && !high_newest[b];
    end
  end

  assign double_read = |bank_double;

  // Same replacement rule as the tag copy at the issue stage
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic low_after;
      logic high_after;

      bank_read[b] = 1'b0;
      read_high[b] = 1'b0;
      if (f1_empty) begin
        bank_read[b] = bank_double[b];
      end else if (bank_needed[b]) begin
        if (!low_hit[b]) begin
          bank_read[b] = 1'b1;
        end else if (!high_hit[b]) begin
          bank_read[b] = 1'b1;
          read_high[b] = 1'b1;
        end
      end

      if (bank_read[b]) begin
        low_after  = !read_high[b];
        high_after = read_high[b] || !two_words;
      end else begin
        low_after  = low_newest[b];
        high_after = high_newest[b];
      end

      for (int n = 0; n < 4; n++) begin
        use_capture[4*b + n] = column_high[n] ? high_after : low_after;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        newest_valid[b] <= 1'b0;
        older_valid[b]  <= 1'b0;
      end
    end else if (f1_valid) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          newest_valid[b] <= 1'b1;
          older_valid[b]  <= newest_valid[b] && !f1_first;
        end else if (f1_first) begin
          newest_valid[b] <= 1'b0;
          older_valid[b]  <= 1'b0;
        end
      end
    end
  end

  // Gates with a reset behind them stay open during reset, so that a reset
  // from time zero reaches the gated flops in simulation.
  for (genvar b = 0; b < 4; b++) begin : g_tag
    logic tag_write;
    logic tag_clock;

    assign tag_write = f1_valid && bank_read[b];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        newest_tag[b] <= '0;
        older_tag[b]  <= '0;
      end else begin
        newest_tag[b] <= read_high[b] ? high_address[b] : low_address[b];
        older_tag[b]  <= newest_tag[b];
      end
    end
  end

  // The issue stage inserts an empty slot ahead of any pixel that would need two reads
  a_single_read: assert property (@(posedge clk) (f1_valid && !f1_empty) |-> !double_read);

  // ---------------------------------------------------------------------------
  // F2 registers, driving the banks through F3
  // ---------------------------------------------------------------------------

  logic        f2_valid;
  logic [3:0]  f2_read;
  logic [39:0] f2_address;
  logic [7:0]  f2_bank;
  logic [7:0]  f2_pixel;
  logic [15:0] f2_capture;
  logic [9:0]  f2_phase;
  logic [2:0]  f2_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_read  <= '0;
    end else begin
      f2_valid <= f1_valid && !f1_empty;
      f2_read  <= f1_valid ? bank_read : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      f2_address[10*b +: 10] <= read_high[b] ? high_address[b] : low_address[b];
    end
    f2_bank    <= row_bank;
    f2_pixel   <= column_pixel;
    f2_capture <= use_capture;
    f2_phase   <= f1_phase;
    f2_stamp   <= f1_stamp;
  end

  assign read_enable  = f2_read;
  assign read_address = f2_address;

  // Bottom of the rows still to be read. It follows the window only while no
  // read is waiting in F1 or F2, so the next line's bottom applies as soon as
  // the last read of the previous line has reached its bank.
  logic bottom_load;
  logic bottom_clock;

  assign bottom_load = !fetch_valid && !f1_valid && (f2_read == 4'd0);

  clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      (bottom_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bottom_clock)
  );

  always_ff @(posedge bottom_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_bottom <= '0;
    end else begin
      read_bottom <= window_bottom;
    end
  end

  // ---------------------------------------------------------------------------
  // F3 and F4 registers
  // ---------------------------------------------------------------------------

  logic        f3_valid;
  logic [3:0]  f3_read;
  logic [7:0]  f3_bank;
  logic [7:0]  f3_pixel;
  logic [15:0] f3_capture;
  logic [9:0]  f3_phase;
  logic [2:0]  f3_stamp;
  logic        f4_valid;
  logic [7:0]  f4_bank;
  logic [7:0]  f4_pixel;
  logic [15:0] f4_capture;
  logic [9:0]  f4_phase;
  logic [2:0]  f4_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
      f3_read  <= '0;
      f4_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
      f3_read  <= f2_read;
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_bank    <= f2_bank;
    f3_pixel   <= f2_pixel;
    f3_capture <= f2_capture;
    f3_phase   <= f2_phase;
    f3_stamp   <= f2_stamp;
    f4_bank    <= f3_bank;
    f4_pixel   <= f3_pixel;
    f4_capture <= f3_capture;
    f4_phase   <= f3_phase;
    f4_stamp   <= f3_stamp;
  end

  assign capture_shift  = f3_read;
  assign tap_load       = f4_valid;
  assign select_bank    = f4_bank;
  assign select_pixel   = f4_pixel;
  assign select_capture = f4_capture;
  assign row_phase      = f4_phase[9:5];
  assign column_phase   = f4_phase[4:0];

  // Cycles from F1 entry to the tap registers, counting the F5 cycle itself
  assign select_latency = cycle_count - f4_stamp + 3'd1;

endmodule
