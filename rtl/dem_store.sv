// ===========================================================================
// dem_store.sv -- DEM tile loader, two banks, bilinear post fetch
// ===========================================================================

module dem_store
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // DEM port
  input  logic        dem_valid,
  input  logic [63:0] dem_data,
  input  logic        dem_start,
  output logic        dem_ready,
  output logic        dem_framing_inc,

  // Tile state for the geometry
  input  logic [15:0] next_line,
  input  logic        snap_take,
  output logic        tile_ready,
  output logic        tile_late,
  output logic        tile_active,
  output logic        tile_pending,
  output logic [23:0] origin_x,
  output logic [23:0] origin_y,

  // Post lookup
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_row,
  input  logic [5:0]  lookup_column,
  input  logic [1:0]  lookup_tag,
  output logic        lookup_ready,
  output logic        posts_valid,
  output logic [1:0]  posts_tag,
  output logic [63:0] posts,

  // Memory self-test
  input  bist_port_t  bist [2],
  input  logic        bist_capture,
  input  logic        port_hold,
  output logic        dem_seen,
  output logic [63:0] captured [2]
);

  // -------------------------------------------------------------------------
  // Tile slots
  // -------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_LOADED,
    SLOT_ACTIVE
  } slot_state_t;

  localparam int         FIFO_DEPTH = 4;
  localparam logic [9:0] LAST_WORD  = 10'(TILE_WORDS - 1);

  slot_state_t slot_state      [2];
  slot_state_t slot_state_next [2];
  logic [23:0] slot_origin_x   [2];
  logic [23:0] slot_origin_y   [2];
  logic [15:0] slot_first_line [2];
  logic        slot_due        [2];
  logic        active_slot;

  for (genvar s = 0; s < 2; s++) begin : g_due
    assign slot_due[s] = precedes_or_equals(slot_first_line[s], next_line);
  end

  assign active_slot  = (slot_state[1] == SLOT_ACTIVE);
  assign tile_active  = (slot_state[0] == SLOT_ACTIVE) || (slot_state[1] == SLOT_ACTIVE);
  assign tile_pending = (slot_state[0] == SLOT_LOADING) || (slot_state[0] == SLOT_LOADED)
                     || (slot_state[1] == SLOT_LOADING) || (slot_state[1] == SLOT_LOADED);
  assign tile_late    = (slot_state[0] == SLOT_LOADING && slot_due[0])
                     || (slot_state[1] == SLOT_LOADING && slot_due[1]);
  assign tile_ready   = tile_active && !tile_late;
  assign origin_x     = slot_origin_x[active_slot];
  assign origin_y     = slot_origin_y[active_slot];

  // -------------------------------------------------------------------------
  // Port framing
  // -------------------------------------------------------------------------

  logic        accept;
  logic        header;
  logic        post_word;
  logic        stray;
  logic        receiving;
  logic        receiving_next;
  logic        receive_slot;
  logic        header_slot;
  logic        synced;
  logic [9:0]  receive_count;
  logic        free_next;

  assign accept      = dem_valid && dem_ready;
  assign header      = accept && dem_start;
  assign post_word   = accept && !dem_start && receiving;
  assign stray       = accept && !dem_start && !receiving;
  assign header_slot = receiving ? receive_slot : (slot_state[0] != SLOT_FREE);

  always_comb begin
    receiving_next = receiving;
    if (header) begin
      receiving_next = 1'b1;
    end else if (post_word && receive_count == LAST_WORD) begin
      receiving_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving       <= 1'b0;
      receive_slot    <= 1'b0;
      receive_count   <= 10'd0;
      synced          <= 1'b0;
      dem_framing_inc <= 1'b0;
    end else begin
      receiving       <= receiving_next;
      dem_framing_inc <= (header && receiving) || (stray && synced);
      if (header) begin
        receive_slot  <= header_slot;
        receive_count <= 10'd0;
        synced        <= 1'b1;
      end else if (post_word) begin
        receive_count <= receive_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      slot_origin_x[header_slot]   <= dem_data[63:40];
      slot_origin_y[header_slot]   <= dem_data[39:16];
      slot_first_line[header_slot] <= dem_data[15:0];
    end
  end

  // -------------------------------------------------------------------------
  // Loader FIFO
  // -------------------------------------------------------------------------

  logic [65:0] fifo_word [FIFO_DEPTH];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_fill;
  logic [2:0]  fifo_fill_next;
  logic        fifo_pop;
  logic [65:0] fifo_head;
  logic        read_cycle;

  assign fifo_head      = fifo_word[fifo_read_pointer];
  assign fifo_pop       = (fifo_fill != 3'd0) && !read_cycle;
  assign fifo_fill_next = fifo_fill + {2'd0, post_word} - {2'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (post_word) begin
      fifo_word[fifo_write_pointer] <= {receive_slot, receive_count == 10'd0, dem_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_fill          <= 3'd0;
    end else begin
      fifo_fill <= fifo_fill_next;
      if (post_word) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bank writes
  // -------------------------------------------------------------------------

  logic        write_slot;
  logic        write_first;
  logic [63:0] write_data;
  logic [9:0]  write_count;
  logic [9:0]  write_word;
  logic [9:0]  write_address;
  logic        write_bank;
  logic        write_last;
  logic        count_clock;

  assign write_slot    = fifo_head[65];
  assign write_first   = fifo_head[64];
  assign write_data    = fifo_head[63:0];
  assign write_word    = write_first ? 10'd0 : write_count + 10'd1;
  assign write_bank    = write_word[4];
  assign write_address = {write_slot, write_word[9:5], write_word[3:0]};
  assign write_last    = fifo_pop && write_word == LAST_WORD;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 10'd0;
    end else begin
      write_count <= write_word;
    end
  end

  // -------------------------------------------------------------------------
  // Slot state and port ready
  // -------------------------------------------------------------------------

  logic switch_0;
  logic switch_1;

  assign switch_0 = snap_take && slot_state[0] == SLOT_LOADED && slot_due[0] && slot_state[1] == SLOT_ACTIVE;
  assign switch_1 = snap_take && slot_state[1] == SLOT_LOADED && slot_due[1] && slot_state[0] == SLOT_ACTIVE;

  always_comb begin
    slot_state_next[0] = slot_state[0];
    slot_state_next[1] = slot_state[1];
    if (header) begin
      slot_state_next[header_slot] = SLOT_LOADING;
    end
    if (write_last) begin
      slot_state_next[write_slot] = tile_active ? SLOT_LOADED : SLOT_ACTIVE;
    end
    if (switch_0) begin
      slot_state_next[0] = SLOT_ACTIVE;
      slot_state_next[1] = SLOT_FREE;
    end
    if (switch_1) begin
      slot_state_next[1] = SLOT_ACTIVE;
      slot_state_next[0] = SLOT_FREE;
    end
  end

  assign free_next = (slot_state_next[0] == SLOT_FREE) || (slot_state_next[1] == SLOT_FREE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      dem_ready     <= 1'b0;
      dem_seen      <= 1'b0;
    end else begin
      slot_state[0] <= slot_state_next[0];
      slot_state[1] <= slot_state_next[1];
      dem_ready     <= (fifo_fill_next < 3'(FIFO_DEPTH)) && (receiving_next || free_next) && !port_hold;

      // Any word counts, also one discarded before the first tile header
      if (accept) begin
        dem_seen <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lookup request
  // -------------------------------------------------------------------------

  logic       request_valid;
  logic       request_second;
  logic       request_straddle;
  logic [5:0] request_row;
  logic [5:0] request_column;
  logic [1:0] request_tag;
  logic       lookup_accept;
  logic [3:0] read_word;
  logic [4:0] read_pair_0;
  logic [4:0] read_pair_1;
  logic       request_clock;

  // A lookup whose columns straddle two words holds the request for a
  // second read in the next cycle.
  assign lookup_ready  = !(request_valid && request_straddle && !request_second);
  assign lookup_accept = lookup_valid && lookup_ready;
  assign read_cycle    = request_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_second <= 1'b0;
    end else if (lookup_accept) begin
      request_valid  <= 1'b1;
      request_second <= 1'b0;
    end else if (request_valid && request_straddle && !request_second) begin
      request_second <= 1'b1;
    end else begin
      request_valid  <= 1'b0;
      request_second <= 1'b0;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (lookup_accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_row      <= lookup_row;
    request_column   <= lookup_column;
    request_tag      <= lookup_tag;
    request_straddle <= (lookup_column[1:0] == 2'd3);
  end

  // Row r is in bank r mod 2 at pair r / 2, so bank 0 holds row iv or iv + 1
  // at pair (iv + 1) / 2 and bank 1 at pair iv / 2.
  assign read_word   = request_column[5:2] + {3'd0, request_second};
  assign read_pair_0 = request_row[5:1] + {4'd0, request_row[0]};
  assign read_pair_1 = request_row[5:1];

  // -------------------------------------------------------------------------
  // DEM banks
  // -------------------------------------------------------------------------

  logic [63:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_enable;
    logic       bank_write;
    logic [9:0] bank_address;
    logic [4:0] read_pair;

    assign read_pair    = (b == 0) ? read_pair_0 : read_pair_1;
    assign bank_write   = !read_cycle && fifo_pop && write_bank == 1'(b);
    assign bank_enable  = read_cycle || bank_write;
    assign bank_address = read_cycle ? {active_slot, read_pair, read_word} : write_address;

    sram_1024x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (read_data[b]),
      .bist       (bist[b]),
      .test_mode  (test_mode)
    );
  end

  // -------------------------------------------------------------------------
  // Read pipeline
  // -------------------------------------------------------------------------

  logic        access_valid;
  logic        access_second;
  logic        access_straddle;
  logic        access_parity;
  logic [1:0]  access_lane;
  logic [1:0]  access_tag;
  logic        select_valid;
  logic        select_second;
  logic        select_straddle;
  logic        select_parity;
  logic [1:0]  select_lane;
  logic [1:0]  select_tag;
  logic [63:0] captured_0;
  logic [63:0] captured_1;
  logic [63:0] top_word;
  logic [63:0] bottom_word;
  logic [15:0] held_top;
  logic [15:0] held_bottom;
  logic [15:0] top_left;
  logic [15:0] top_right;
  logic [15:0] bottom_left;
  logic [15:0] bottom_right;
  logic        held_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      access_valid <= read_cycle;
      select_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      access_second   <= request_second;
      access_straddle <= request_straddle;
      access_parity   <= request_row[0];
      access_lane     <= request_column[1:0];
      access_tag      <= request_tag;
    end
    if (access_valid) begin
      select_second   <= access_second;
      select_straddle <= access_straddle;
      select_parity   <= access_parity;
      select_lane     <= access_lane;
      select_tag      <= access_tag;
    end
  end

  // Read data are captured in the cycle after the access, beside the pins.
  // A self-test read loads the same register, which its collar compares.
  gated_register #(.WIDTH(128)) u_capture (
    .clk         (clk),
    .test_enable (scan_en),
    .enable    (access_valid | bist_capture),
    .d         ({read_data[1], read_data[0]}),
    .q         ({captured_1, captured_0})
  );

  assign captured[0] = captured_0;
  assign captured[1] = captured_1;

  assign top_word    = select_parity ? captured_1 : captured_0;
  assign bottom_word = select_parity ? captured_0 : captured_1;

  function automatic logic [15:0] post_of(input logic [63:0] word, input logic [1:0] lane);
    case (lane)
      2'd0:    return word[15:0];
      2'd1:    return word[31:16];
      2'd2:    return word[47:32];
      default: return word[63:48];
    endcase
  endfunction

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (select_valid && select_straddle && !select_second),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_top    <= top_word[63:48];
    held_bottom <= bottom_word[63:48];
  end

  always_comb begin
    if (select_straddle) begin
      top_left     = held_top;
      top_right    = top_word[15:0];
      bottom_left  = held_bottom;
      bottom_right = bottom_word[15:0];
    end else begin
      top_left     = post_of(top_word, select_lane);
      top_right    = post_of(top_word, select_lane + 2'd1);
      bottom_left  = post_of(bottom_word, select_lane);
      bottom_right = post_of(bottom_word, select_lane + 2'd1);
    end
  end

  assign posts_valid = select_valid && (!select_straddle || select_second);
  assign posts_tag   = select_tag;
  assign posts       = {bottom_right, bottom_left, top_right, top_left};

endmodule
