// ===========================================================================
// line_store.sv -- input framing, write FIFO, four line banks
// ===========================================================================

module line_store
  import monoceros_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // Input port
  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [63:0]  pix_in_data,
  input  logic         pix_in_sol,

  // Reads from the tap fetch, F3
  input  logic [3:0]   read_enable,
  input  logic [39:0]  read_address,
  output logic [255:0] read_data,
  input  logic [15:0]  read_bottom,

  // Memory self-test
  input  bist_port_t   bist [4],
  input  logic         port_hold,
  output logic         pixel_seen,

  // Status
  output logic [15:0]  lines_in,
  output logic         pix_framing_inc
);

  localparam int FIFO_WORDS   = 4;
  localparam int POINTER_BITS = 2;
  localparam int COUNT_BITS   = 3;

  // ---------------------------------------------------------------------------
  // Input framing
  // ---------------------------------------------------------------------------

  logic        started;
  logic [15:0] input_line;
  logic [8:0]  input_word;
  logic        accept;
  logic        store;
  logic        line_last_word;
  logic        room_same;
  logic        room_next;

  assign accept         = pix_in_valid && pix_in_ready;
  assign store          = accept && (started || pix_in_sol);
  assign line_last_word = (input_word == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started         <= 1'b0;
      input_line      <= '0;
      input_word      <= '0;
      pix_framing_inc <= 1'b0;
    end else begin
      pix_framing_inc <= store && started && (pix_in_sol != (input_word == 9'd0));
      if (store) begin
        started    <= 1'b1;
        input_word <= input_word + 9'd1;
        if (line_last_word) begin
          input_line <= input_line + 16'd1;
        end
      end
    end
  end

  // Line n may be written only while line n - 8 precedes the read bottom
  assign room_same = precedes_or_equals(input_line - 16'd7, read_bottom);
  assign room_next = precedes_or_equals(input_line - 16'd6, read_bottom);

  // ---------------------------------------------------------------------------
  // Write FIFO
  // ---------------------------------------------------------------------------

  logic [63:0]             fifo [FIFO_WORDS];
  logic [POINTER_BITS-1:0] fifo_write;
  logic [POINTER_BITS-1:0] fifo_read;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [COUNT_BITS-1:0]   count_kept;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    ready_if_store;
  logic                    ready_if_idle;
  logic                    fifo_pop;
  logic [15:0]             write_line;
  logic [8:0]              write_word;
  logic [1:0]              write_bank;
  logic                    pop_clock;
  logic                    line_clock;

  assign write_bank = write_line[1:0];
  assign fifo_pop   = (fifo_count != '0) && !read_enable[write_bank];
  assign count_kept = fifo_count - {{(COUNT_BITS-1){1'b0}}, fifo_pop};
  assign count_next = count_kept + {{(COUNT_BITS-1){1'b0}}, store};

  // pix_in_valid arrives late, so it only selects between two prepared results
  assign ready_if_store = (count_kept < COUNT_BITS'(FIFO_WORDS - 1)) && (line_last_word ? room_next : room_same);
  assign ready_if_idle  = (count_kept < COUNT_BITS'(FIFO_WORDS)) && room_same;

  always_ff @(posedge clk) begin
    if (store) begin
      fifo[fifo_write] <= pix_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write   <= '0;
      fifo_count   <= '0;
      pix_in_ready <= 1'b0;
      pixel_seen   <= 1'b0;
    end else begin
      if (store) begin
        fifo_write <= fifo_write + 1'b1;
      end
      fifo_count <= count_next;

      pix_in_ready <= (store ? ready_if_store : ready_if_idle) & ~port_hold;

      // Any word counts, also one discarded before the first line start
      if (accept) begin
        pixel_seen <= 1'b1;
      end
    end
  end

  // Bank write position
  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (pop_clock)
  );

  always_ff @(posedge pop_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      write_word <= '0;
    end else begin
      fifo_read  <= fifo_read + 1'b1;
      write_word <= write_word + 9'd1;
    end
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (fifo_pop && (write_word == 9'd511)),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_line <= '0;
    end else begin
      write_line <= write_line + 16'd1;
    end
  end

  assign lines_in = write_line;

  // ---------------------------------------------------------------------------
  // Line banks: line n in bank n mod 4 at word 512 ((n / 4) mod 2) + w
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_write;
    logic [9:0] bank_address;

    // Reads have priority; a write waits in the FIFO for a free cycle
    assign bank_write   = fifo_pop && (write_bank == 2'(b));
    assign bank_address = read_enable[b] ? read_address[10*b +: 10] : {write_line[2], write_word};

    sram_1024x64 u_sram (
      .clk        (clk),
      .enable     (read_enable[b] || bank_write),
      .write      (!read_enable[b]),
      .address    (bank_address),
      .write_data (fifo[fifo_read]),
      .read_data  (read_data[64*b +: 64]),
      .bist       (bist[b]),
      .test_mode  (test_mode)
    );
  end

endmodule
