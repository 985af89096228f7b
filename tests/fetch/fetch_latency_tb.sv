// ===========================================================================
// fetch_latency_tb.sv -- tap fetch latency and tap contents
// ===========================================================================

`timescale 1ns/1ps

module fetch_latency_tb;

  localparam real PERIOD      = 10.0;
  localparam int  RAYS        = 33;
  localparam int  PIXELS      = 2048;
  localparam int  WORDS       = 512;
  localparam int  LINES       = 14;
  localparam int  INPUT_LINES = LINES + 16;
  localparam int  LIMIT       = 5;
  localparam int  TIMEOUT     = 200000;

  // Clock and reset
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  int edges = 0;

  always @(posedge clk) edges <= edges + 1;

  // Units of the fetch path
  logic         pix_in_valid;
  logic         pix_in_ready;
  logic [63:0]  pix_in_data;
  logic         pix_in_sol;
  logic [3:0]   read_enable;
  logic [39:0]  read_address;
  logic [255:0] read_data;
  logic [15:0]  read_bottom;
  logic [15:0]  lines_in;
  logic         pix_framing_inc;

  logic         rt_we;
  logic         rt_half;
  logic [5:0]   rt_index;
  logic [15:0]  rt_line_off;
  logic [15:0]  rt_col_off;
  logic         rt_done;
  logic [15:0]  rt_line;
  logic [1:0]   rt_half_free;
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
  logic         pixel_clamp_inc;
  logic [15:0]  lines_out;
  logic         line_active;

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
  logic [2:0]   tap_latency;

  // The memory self-test stays idle in this bench.
  monoceros_pkg::bist_port_t idle_bist [4];
  logic                      pixel_seen;
  logic [255:0]              captured;

  assign idle_bist = '{default: '0};

  line_store u_line_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .pix_in_valid    (pix_in_valid),
    .pix_in_ready    (pix_in_ready),
    .pix_in_data     (pix_in_data),
    .pix_in_sol      (pix_in_sol),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_bottom     (read_bottom),
    .bist            (idle_bist),
    .port_hold       (1'b0),
    .pixel_seen      (pixel_seen),
    .lines_in        (lines_in),
    .pix_framing_inc (pix_framing_inc)
  );

  coord_interp #(
    .KERNEL_COLUMNS (4)
  ) u_coord_interp (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .read_data      (read_data),
    .capture_shift  (capture_shift),
    .captured       (captured),
    .tap_load       (tap_load),
    .select_bank    (select_bank),
    .select_pixel   (select_pixel),
    .select_capture (select_capture),
    .select_latency (select_latency),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_latency    (tap_latency)
  );

  // =========================================================================
  // Scene
  // =========================================================================

  function automatic logic [15:0] pixel_value(input logic [15:0] line, input int column);
    return 16'(line * 16'd40503 + 16'(column) * 16'd31 + 16'(column >> 6) * 16'd7);
  endfunction

  function automatic bit precedes(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return difference != 0 && !difference[15];
  endfunction

  // Line offsets (1/32 row) and column offsets (1/32 pixel) of every ray,
  // cycling through flat, sloped, jumping, clamped, stepped and random lines
  int line_offsets   [LINES][RAYS];
  int column_offsets [LINES][RAYS];

  function automatic void make_rays(input int line);
    for (int k = 0; k < RAYS; k++) begin
      int line_offset;
      int column_offset;

      case (line % 6)
        0: begin
          line_offset   = 8;
          column_offset = 0;
        end
        1: begin
          line_offset   = 6 * k - 96;
          column_offset = 20 * k;
        end
        2: begin
          line_offset   = 16;
          column_offset = (k % 2) ? 12000 : 0;
        end
        3: begin
          line_offset   = (k < 16) ? -200 : 250;
          column_offset = -6000 + 375 * k;
        end
        4: begin
          line_offset   = 32 * (k % 3) - 32;
          column_offset = (k % 4) * 3000 - 4500;
        end
        default: begin
          line_offset   = $urandom_range(256) - 128;
          column_offset = $urandom_range(20000) - 10000;
        end
      endcase
      line_offsets[line][k]   = line_offset;
      column_offsets[line][k] = column_offset;
    end
  endfunction

  // Window top per line, from the extreme rows of its rays
  logic [15:0] window_tops [LINES];

  function automatic void make_windows();
    logic [15:0] top;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] reach;
    int          lowest;
    int          highest;

    top = 16'd5;
    for (int j = 0; j < LINES; j++) begin
      lowest  = line_offsets[j][0];
      highest = line_offsets[j][0];
      for (int k = 1; k < RAYS; k++) begin
        if (line_offsets[j][k] < lowest) lowest = line_offsets[j][k];
        if (line_offsets[j][k] > highest) highest = line_offsets[j][k];
      end
      low   = 16'(j + (lowest >>> 5));
      high  = 16'(j + (highest >>> 5));
      reach = precedes(high + 16'd2, low + 16'd4) ? high + 16'd2 : low + 16'd4;
      if (precedes(top, reach)) top = reach;
      window_tops[j] = top;
    end
  endfunction

  // =========================================================================
  // Reference taps
  // =========================================================================

  typedef struct {
    int           line;
    int           pixel;
    int           issue_edge;
    logic [255:0] taps;
    int           rows [4];
    int           word_low;
    int           word_high;
    bit           column_clamped;
  } coordinate_t;

  function automatic int floor_div64(input int value);
    return (value >= 0) ? value / 64 : -((-value + 63) / 64);
  endfunction

  function automatic coordinate_t reference(input int line, input int pixel);
    coordinate_t result;
    int          segment;
    int          fraction;
    int          line_offset;
    int          column_offset;
    logic [20:0] source_line;
    int          source_column;
    logic [15:0] row;
    logic [15:0] bottom;
    logic [15:0] top;
    int          first_column;
    int          columns [4];

    segment       = pixel / 64;
    fraction      = pixel % 64;
    line_offset   = line_offsets[line][segment]
                  + floor_div64((line_offsets[line][segment + 1] - line_offsets[line][segment]) * fraction);
    column_offset = column_offsets[line][segment]
                  + floor_div64((column_offsets[line][segment + 1] - column_offsets[line][segment]) * fraction);
    source_line   = 21'(32 * line + line_offset);
    source_column = 32 * pixel + column_offset;

    top    = window_tops[line];
    bottom = top - 16'd5;
    first_column = ((source_column >= 0) ? source_column / 32 : -((-source_column + 31) / 32)) - 1;
    result.column_clamped = (first_column < 0) || (first_column + 3 > PIXELS - 1);
    for (int n = 0; n < 4; n++) begin
      columns[n] = first_column + n;
      if (columns[n] < 0) columns[n] = 0;
      if (columns[n] > PIXELS - 1) columns[n] = PIXELS - 1;
    end

    result.line       = line;
    result.pixel      = pixel;
    result.word_low   = columns[0] / 4;
    result.word_high  = columns[3] / 4;
    for (int i = 0; i < 4; i++) begin
      row = source_line[20:5] - 16'd1 + 16'(i);
      if (precedes(row, bottom)) row = bottom;
      if (precedes(top, row)) row = top;
      result.rows[i] = int'(row);
      for (int n = 0; n < 4; n++) begin
        result.taps[16 * (4 * i + n) +: 16] = pixel_value(row, columns[n]);
      end
    end
    return result;
  endfunction

  // =========================================================================
  // Input lines
  // =========================================================================

  int input_line = 0;
  int input_word = 0;

  always_comb begin
    pix_in_valid = rst_n && (input_line < INPUT_LINES);
    pix_in_sol   = (input_word == 0);
    for (int i = 0; i < 4; i++) begin
      pix_in_data[16 * i +: 16] = pixel_value(16'(input_line), 4 * input_word + i);
    end
  end

  always @(posedge clk) begin
    if (pix_in_valid && pix_in_ready) begin
      if (input_word == WORDS - 1) begin
        input_word <= 0;
        input_line <= input_line + 1;
      end else begin
        input_word <= input_word + 1;
      end
    end
  end

  // =========================================================================
  // Ray tables
  // =========================================================================

  initial begin
    rt_we       = 1'b0;
    rt_half     = 1'b0;
    rt_index    = '0;
    rt_line_off = '0;
    rt_col_off  = '0;
    rt_done     = 1'b0;
    rt_line     = '0;
    wait (rst_n);
    for (int j = 0; j < LINES; j++) begin
      @(negedge clk);
      while (!rt_half_free[j % 2]) @(negedge clk);
      for (int k = 0; k < RAYS; k++) begin
        rt_we       = 1'b1;
        rt_half     = 1'(j % 2);
        rt_index    = 6'(k);
        rt_line_off = 16'(line_offsets[j][k]);
        rt_col_off  = 16'(column_offsets[j][k]);
        @(negedge clk);
      end
      rt_we   = 1'b0;
      rt_done = 1'b1;
      rt_line = 16'(j);
      @(negedge clk);
      rt_done = 1'b0;
    end
  end

  // =========================================================================
  // Output credits
  // =========================================================================

  // Four credits return for every four taps, after a delay that now and then
  // runs long, so that the issue stage also stalls on credits.
  int credit_times [$];
  int taps_seen = 0;

  always @(negedge clk) begin
    credit_return <= 1'b0;
    if (credit_times.size() != 0 && credit_times[0] <= edges) begin
      void'(credit_times.pop_front());
      credit_return <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && tap_valid) begin
      taps_seen++;
      if (taps_seen % 4 == 0) begin
        credit_times.push_back(edges + (($urandom_range(99) < 3) ? 40 : 6));
      end
    end
  end

  // =========================================================================
  // Measurement
  // =========================================================================

  // Both are read between edges. A coordinate enters F1 at the edge that
  // starts the cycle in which it is issued, and its taps are registered at
  // the edge that starts the cycle in which tap_valid is high.
  coordinate_t in_flight [$];
  coordinate_t previous;
  int next_line    = 0;
  int next_pixel   = 0;
  int issued       = 0;
  int loaded       = 0;
  int empty_slots  = 0;
  int worst        = 0;
  int best         = 1000;
  int over_limit   = 0;
  int stamp_errors = 0;
  int tap_errors   = 0;
  int histogram    [8];
  int first_pixels = 0;
  int row_changes  = 0;
  int word_jumps   = 0;
  int wide_spans   = 0;
  int row_clamps   = 0;
  int column_clamps = 0;

  function automatic void classify(input coordinate_t now);
    bit row_changed;

    if (now.pixel == 0) begin
      first_pixels++;
      return;
    end
    row_changed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < 4; m++) begin
        if (now.rows[i] % 4 == previous.rows[m] % 4 && now.rows[i] != previous.rows[m]) row_changed = 1'b1;
      end
    end
    if (row_changed) row_changes++;
    if (now.word_low > previous.word_low + 1 || now.word_low + 1 < previous.word_low) word_jumps++;
    if (now.word_high != now.word_low) wide_spans++;
    if (now.rows[0] == now.rows[1] || now.rows[2] == now.rows[3]) row_clamps++;
  endfunction

  always @(negedge clk) begin
    if (rst_n && fetch_valid) begin
      if (fetch_empty) begin
        empty_slots++;
      end else if (next_line >= LINES) begin
        $error("FETCH FAIL: a coordinate beyond the last line was issued");
      end else begin
        coordinate_t now;
        now = reference(next_line, next_pixel);
        now.issue_edge = edges;
        classify(now);
        if (now.column_clamped) column_clamps++;
        previous = now;
        in_flight.push_back(now);
        issued++;
        next_pixel++;
        if (next_pixel == PIXELS) begin
          next_pixel = 0;
          next_line++;
        end
      end
    end

    if (rst_n && tap_valid) begin
      if (in_flight.size() == 0) begin
        $error("FETCH FAIL: taps registered with no coordinate in flight");
        tap_errors++;
      end else begin
        coordinate_t oldest;
        int          cycles;
        oldest = in_flight.pop_front();
        cycles = edges - oldest.issue_edge;
        loaded++;
        histogram[(cycles > 7) ? 7 : cycles]++;
        if (cycles > worst) worst = cycles;
        if (cycles < best) best = cycles;
        if (cycles > LIMIT) begin
          over_limit++;
          if (over_limit <= 5) $display("line %0d pixel %0d: %0d cycles", oldest.line, oldest.pixel, cycles);
        end
        if (int'(tap_latency) != cycles) begin
          stamp_errors++;
          if (stamp_errors <= 5) $display("line %0d pixel %0d: bench counts %0d cycles, stamp says %0d",
                                          oldest.line, oldest.pixel, cycles, tap_latency);
        end
        if (tap_data !== oldest.taps) begin
          tap_errors++;
          if (tap_errors <= 5) $display("line %0d pixel %0d: taps %h, expected %h",
                                        oldest.line, oldest.pixel, tap_data, oldest.taps);
        end
      end
    end
  end

  // =========================================================================
  // Run
  // =========================================================================

  int failures;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int j = 0; j < LINES; j++) make_rays(j);
    make_windows();

    // The reset lasts eight cycles, as the core reset's minimum
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (loaded == LINES * PIXELS);
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("time-out after %0d cycles with %0d of %0d coordinates issued and %0d loaded",
                 TIMEOUT, issued, LINES * PIXELS, loaded);
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);

    $display("coordinates %0d issued, %0d loaded, %0d empty slots", issued, loaded, empty_slots);
    $display("cases: %0d first pixels, %0d row changes in a bank, %0d jumps over a word, %0d two-word spans, %0d row clamps, %0d column clamps",
             first_pixels, row_changes, word_jumps, wide_spans, row_clamps, column_clamps);
    for (int c = 0; c < 8; c++) if (histogram[c] != 0) $display("  %0d cycles: %0d coordinates", c, histogram[c]);
    $display("FIGURE fetch_cycles_max %0d", worst);
    $display("FIGURE fetch_cycles_min %0d", best);

    failures = 0;
    if (loaded != LINES * PIXELS || issued != loaded) failures++;
    if (over_limit != 0) failures++;
    if (stamp_errors != 0) failures++;
    if (tap_errors != 0) failures++;
    if (first_pixels == 0 || row_changes == 0 || word_jumps == 0 || wide_spans == 0 || row_clamps == 0 || column_clamps == 0) begin
      $display("a fetch case was not reached");
      failures++;
    end
    if (failures != 0) begin
      $error("FETCH FAIL: %0d over %0d cycles, %0d stamp mismatches, %0d tap mismatches",
             over_limit, LIMIT, stamp_errors, tap_errors);
    end else begin
      $display("FETCH PASS: %0d coordinates, at most %0d cycles", loaded, worst);
    end
    $finish;
  end

endmodule
