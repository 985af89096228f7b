// ===========================================================================
// coord_interp.sv -- ray table, pixel coordinates, line window, issue
// ===========================================================================

module coord_interp
  import monoceros_pkg::*;
#(
  parameter int KERNEL_COLUMNS = 4,
  parameter int OUTPUT_CREDITS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ray table writes
  input  logic        rt_we,
  input  logic        rt_half,
  input  logic [5:0]  rt_index,
  input  logic [15:0] rt_line_off,
  input  logic [15:0] rt_col_off,
  input  logic        rt_done,
  input  logic [15:0] rt_line,
  output logic [1:0]  rt_half_free,

  // Line store and output buffer
  input  logic [15:0] lines_in,
  input  logic        credit_return,

  // Coordinates into F1
  output logic        fetch_valid,
  output logic        fetch_empty,
  output logic        fetch_first,
  output logic [11:0] fetch_kernel_row,
  output logic [11:0] fetch_kernel_column,
  output logic [8:0]  fetch_word_low,
  output logic [4:0]  fetch_row_phase,
  output logic [4:0]  fetch_column_phase,
  output logic [15:0] window_bottom,

  // Status
  output logic        pixel_clamp_inc,
  output logic [15:0] lines_out,
  output logic        line_active
);

  typedef enum logic [2:0] {
    LINE_IDLE,
    LINE_WAIT,
    LINE_LOAD_FIRST,
    LINE_LOAD_SECOND,
    LINE_RUN
  } line_state_t;

  // ---------------------------------------------------------------------------
  // Ray table
  // ---------------------------------------------------------------------------

  logic [15:0] table_line   [2][RAYS];
  logic [15:0] table_column [2][RAYS];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < RAYS; k++) begin : g_entry
      logic        entry_write;
      logic        entry_clock;
      logic [15:0] entry_line;
      logic [15:0] entry_column;

      assign entry_write = rt_we && (rt_half == h[0]) && (rt_index == k[5:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_line   <= rt_line_off;
        entry_column <= rt_col_off;
      end

      assign table_line[h][k]   = entry_line;
      assign table_column[h][k] = entry_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Row span of the half being written
  // ---------------------------------------------------------------------------

  logic signed [10:0] write_row;
  logic signed [10:0] span_low;
  logic signed [10:0] span_high;
  logic               span_any;
  logic signed [10:0] span_low_next;
  logic signed [10:0] span_high_next;
  logic signed [11:0] reach_high;
  logic signed [11:0] reach_low;
  logic signed [11:0] reach;
  logic [1:0][15:0]   candidate_top;
  logic [1:0]         half_loaded;
  logic               span_write;
  logic               span_clock;

  assign write_row = 11'($signed(rt_line_off) >>> 5);

  always_comb begin
    span_low_next  = span_low;
    span_high_next = span_high;
    if (rt_we) begin
      if (!span_any || write_row < span_low) begin
        span_low_next = write_row;
      end
      if (!span_any || write_row > span_high) begin
        span_high_next = write_row;
      end
    end
  end

  // top = min(hi + 2, lo + 4), relative to the table's own line
  assign reach_high = 12'(span_high_next) + 12'sd2;
  assign reach_low  = 12'(span_low_next) + 12'sd4;
  assign reach      = (reach_high < reach_low) ? reach_high : reach_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_any <= 1'b0;
    end else if (rt_done) begin
      span_any <= 1'b0;
    end else if (rt_we) begin
      span_any <= 1'b1;
    end
  end

  assign span_write = rt_we && !rt_done;

  // Gates with a reset behind them stay open during reset, so that a reset
  // from time zero reaches the gated flops in simulation.
  clock_gate u_span_gate (
    .clk         (clk),
    .enable      (span_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (span_clock)
  );

  always_ff @(posedge span_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_low  <= '0;
      span_high <= '0;
    end else begin
      span_low  <= span_low_next;
      span_high <= span_high_next;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_candidate
    logic candidate_write;
    logic candidate_clock;

    assign candidate_write = rt_done && (rt_line[0] == h[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_write),
      .test_enable (scan_en),
      .gated_clk   (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidate_top[h] <= rt_line + {{4{reach[11]}}, reach};
    end
  end

  // ---------------------------------------------------------------------------
  // Line sequence
  // ---------------------------------------------------------------------------

  line_state_t        line_state;
  logic [15:0]        line_number;
  logic               line_half;
  logic [15:0]        window_top;
  logic [15:0]        window_top_next;
  logic               top_complete;
  logic [5:0]         read_index;
  logic [10:0]        pixel;
  logic               segment_end;
  logic               line_end;
  logic               generate_pixel;
  logic               load_entry;
  logic               first_pending;
  logic               window_load;
  logic               line_done;
  logic               pixel_load;
  logic               window_clock;
  logic               line_clock;
  logic               pixel_clock;
  logic               step_clock;
  logic               offset_clock;
  logic               coord_clock;

  logic        [15:0] entry_low_line;
  logic        [15:0] entry_low_column;
  logic        [15:0] entry_high_line;
  logic        [15:0] entry_high_column;
  logic signed [22:0] step_line;
  logic signed [22:0] step_column;

  logic               coord_valid;
  logic               coord_ready;
  logic [20:0]        coord_line;
  logic [17:0]        coord_column;

  assign line_half   = line_number[0];
  assign segment_end = (pixel[5:0] == 6'd63);
  assign line_end    = (pixel == 11'd2047);

  assign window_top_next = precedes_or_equals(window_top, candidate_top[line_half]) ? candidate_top[line_half] : window_top;

  // Input line top is complete once lines_in has passed it
  assign top_complete = precedes_or_equals(window_top + 16'd1, lines_in);

  assign generate_pixel = (line_state == LINE_RUN) && coord_ready;
  assign load_entry     = (line_state == LINE_LOAD_FIRST) || (line_state == LINE_LOAD_SECOND) || (generate_pixel && segment_end && !line_end);
  assign window_load    = (line_state == LINE_IDLE) && half_loaded[line_half] && !coord_valid;
  assign line_done      = generate_pixel && line_end;
  assign pixel_load     = (line_state == LINE_LOAD_SECOND) || generate_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state    <= LINE_IDLE;
      read_index    <= '0;
      half_loaded   <= '0;
      rt_half_free  <= 2'b11;
      first_pending <= 1'b0;
    end else begin
      if (rt_we) begin
        rt_half_free[rt_half] <= 1'b0;
      end
      if (rt_done) begin
        half_loaded[rt_line[0]] <= 1'b1;
      end

      case (line_state)
        LINE_IDLE: begin
          if (window_load) begin
            line_state <= LINE_WAIT;
          end
        end
        LINE_WAIT: begin
          if (top_complete) begin
            read_index    <= '0;
            first_pending <= 1'b1;
            line_state    <= LINE_LOAD_FIRST;
          end
        end
        LINE_LOAD_FIRST: begin
          line_state <= LINE_LOAD_SECOND;
        end
        LINE_LOAD_SECOND: begin
          line_state <= LINE_RUN;
        end
        default: begin
          if (line_done) begin
            half_loaded[line_half]  <= 1'b0;
            rt_half_free[line_half] <= 1'b1;
            line_state              <= LINE_IDLE;
          end
        end
      endcase

      if (load_entry) begin
        read_index <= read_index + 6'd1;
      end
      if (fetch_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Line window
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_top    <= 16'd5;
      window_bottom <= '0;
    end else begin
      window_top    <= window_top_next;
      window_bottom <= window_top_next - 16'd5;
    end
  end

  // Line count
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else begin
      line_number <= line_number + 16'd1;
    end
  end

  // Pixel count
  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else if (line_state == LINE_LOAD_SECOND) begin
      pixel <= '0;
    end else begin
      pixel <= pixel + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets along the line
  // ---------------------------------------------------------------------------

  logic        [15:0] read_line;
  logic        [15:0] read_column;
  logic signed [16:0] delta_line;
  logic signed [16:0] delta_column;
  logic        [15:0] line_offset;
  logic        [15:0] column_offset;

  always_comb begin
    read_line   = '0;
    read_column = '0;
    for (int k = 0; k < RAYS; k++) begin
      if (read_index == 6'(k)) begin
        read_line   = table_line[line_half][k];
        read_column = table_column[line_half][k];
      end
    end
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (load_entry),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    entry_low_line    <= entry_high_line;
    entry_low_column  <= entry_high_column;
    entry_high_line   <= read_line;
    entry_high_column <= read_column;
  end

  assign delta_line   = $signed({entry_high_line[15], entry_high_line}) - $signed({entry_low_line[15], entry_low_line});
  assign delta_column = $signed({entry_high_column[15], entry_high_column}) - $signed({entry_low_column[15], entry_low_column});

  // The step registers have no reset, so they take a gate of their own
  // rather than the pixel count's, which opens during reset.
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (pixel_load),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (line_state == LINE_LOAD_SECOND || segment_end) begin
      step_line   <= '0;
      step_column <= '0;
    end else begin
      step_line   <= step_line + 23'(delta_line);
      step_column <= step_column + 23'(delta_column);
    end
  end

  // Interpolated offset is the low entry plus floor(delta * f / 64)
  assign line_offset   = entry_low_line + 16'(step_line >>> 6);
  assign column_offset = entry_low_column + 16'(step_column >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
    end else if (coord_ready) begin
      coord_valid <= generate_pixel;
    end
  end

  clock_gate u_coord_gate (
    .clk         (clk),
    .enable      (generate_pixel),
    .test_enable (scan_en),
    .gated_clk   (coord_clock)
  );

  always_ff @(posedge coord_clock) begin
    coord_line   <= {line_number, 5'd0} + {{5{line_offset[15]}}, line_offset};
    coord_column <= {1'b0, pixel, 5'd0} + {{2{column_offset[15]}}, column_offset};
  end

  // ---------------------------------------------------------------------------
  // Decode and window tag copy
  // ---------------------------------------------------------------------------

  logic [11:0] kernel_row;
  logic [11:0] kernel_column;
  logic [8:0]  word_low;
  logic [8:0]  word_high;
  logic        two_words;
  logic [4:0]  row_phase;
  logic [4:0]  column_phase;
  logic        clamped;

  tap_decode u_decode (
    .source_line   (coord_line),
    .source_column (coord_column),
    .window_bottom (window_bottom),
    .kernel_row    (kernel_row),
    .kernel_column (kernel_column),
    .word_low      (word_low),
    .row_phase     (row_phase),
    .column_phase  (column_phase),
    .clamped       (clamped)
  );

  assign two_words = kernel_column[2] ^ kernel_column[11];
  assign word_high = word_low + {8'd0, two_words};

  logic [9:0] newest_tag   [4];
  logic       newest_valid [4];
  logic [9:0] older_tag    [4];
  logic       older_valid  [4];
  logic [3:0] bank_needed;
  logic [3:0] bank_slot;
  logic [9:0] low_address  [4];
  logic [9:0] high_address [4];
  logic [3:0] low_hit;
  logic [3:0] high_hit;
  logic [3:0] bank_double;
  logic [3:0] bank_read;
  logic [9:0] bank_word    [4];
  logic       double_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic newest_ok;
      logic older_ok;
      logic low_newest;
      logic high_newest;

      bank_needed[b] = 1'b0;
      bank_slot[b]   = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (kernel_row[3*i +: 2] == 2'(b)) begin
          bank_needed[b] = 1'b1;
          bank_slot[b]   = kernel_row[3*i + 2];
        end
      end

      newest_ok       = newest_valid[b] && !first_pending;
      older_ok        = older_valid[b] && !first_pending;
      low_address[b]  = {bank_slot[b], word_low};
      high_address[b] = {bank_slot[b], word_high};
      low_newest      = newest_ok && (newest_tag[b] == low_address[b]);
      high_newest     = newest_ok && (newest_tag[b] == high_address[b]);
      low_hit[b]      = low_newest || (older_ok && (older_tag[b] == low_address[b]));
      high_hit[b]     = high_newest || (older_ok && (older_tag[b] == high_address[b]));

      // One read would push out the word that is kept
      bank_double[b] = bank_needed[b] && two_words && !(low_hit[b] && high_hit[b]) && !low_newest && !high_newest;
    end
  end

  assign double_read = |bank_double;

  // An empty slot reads the low word; a pixel reads the one word it lacks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_word[b] = low_address[b];
      if (double_read) begin
        bank_read[b] = bank_double[b];
      end else if (bank_needed[b]) begin
        if (!low_hit[b]) begin
          bank_read[b] = 1'b1;
        end else if (!high_hit[b]) begin
          bank_read[b] = 1'b1;
          bank_word[b] = high_address[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        newest_valid[b] <= 1'b0;
        older_valid[b]  <= 1'b0;
      end
    end else if (fetch_valid) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          newest_valid[b] <= 1'b1;
          older_valid[b]  <= newest_valid[b] && !first_pending;
        end else if (first_pending) begin
          newest_valid[b] <= 1'b0;
          older_valid[b]  <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_tag
    logic tag_write;
    logic tag_clock;

    assign tag_write = fetch_valid && bank_read[b];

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
        newest_tag[b] <= bank_word[b];
        older_tag[b]  <= newest_tag[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue against output credits
  // ---------------------------------------------------------------------------

  logic [5:0] credits;
  logic       issue_pixel;
  logic       pace_ok;
  logic       pixel_last_cycle;

  assign pace_ok     = (KERNEL_COLUMNS == 4) || !pixel_last_cycle;
  assign issue_pixel = coord_valid && !double_read && (credits != 6'd0) && pace_ok;
  assign coord_ready = !coord_valid || issue_pixel;

  assign fetch_valid         = issue_pixel || (coord_valid && double_read);
  assign fetch_empty         = double_read;
  assign fetch_first         = first_pending;
  assign fetch_kernel_row    = kernel_row;
  assign fetch_kernel_column = kernel_column;
  assign fetch_word_low      = word_low;
  assign fetch_row_phase     = row_phase;
  assign fetch_column_phase  = column_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits          <= 6'(OUTPUT_CREDITS);
      pixel_last_cycle <= 1'b0;
      pixel_clamp_inc  <= 1'b0;
    end else begin
      credits          <= credits - {5'd0, issue_pixel} + (credit_return ? 6'd4 : 6'd0);
      pixel_last_cycle <= issue_pixel;
      pixel_clamp_inc  <= issue_pixel && clamped;
    end
  end

  assign lines_out   = line_number + {15'd0, (line_state == LINE_LOAD_FIRST) || (line_state == LINE_LOAD_SECOND) || (line_state == LINE_RUN)};
  assign line_active = (line_state == LINE_LOAD_FIRST) || (line_state == LINE_LOAD_SECOND) || (line_state == LINE_RUN) || coord_valid;

endmodule
