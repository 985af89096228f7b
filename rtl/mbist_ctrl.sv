// ===========================================================================
// mbist_ctrl.sv -- memory self-test sequencer, start rules and results
// ===========================================================================

module mbist_ctrl
  import monoceros_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Start request from the register file, and words moved since rst_n
  input  logic          start_request,
  input  logic          pixel_seen,
  input  logic          dem_seen,
  output logic          port_hold,

  // Collars
  output logic          test_clock_enable,
  output logic          collar_clear,
  output bist_command_t command,
  input  logic [5:0]    mismatch,
  input  logic [5:0]    fail,

  // Registers
  output logic [31:0]   status,
  output logic [31:0]   failure
);

  localparam logic [3:0] LAST_ELEMENT = 4'd12;

  // ===========================================================================
  // Start rules and state on the free-running clock
  // ===========================================================================

  logic start_pending;
  logic busy;
  logic done;
  logic refused;
  logic word_seen;
  logic candidate;
  logic accept;
  logic finish;

  // A request is judged over two cycles: the ready outputs fall after the
  // first, so a word that moves in the first is seen in the second.
  assign word_seen = pixel_seen | dem_seen;
  assign candidate = start_request & ~busy & ~start_pending & ~word_seen;
  assign accept    = start_pending & ~word_seen;
  assign port_hold = candidate | accept | (busy & ~finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      refused       <= 1'b0;
    end else begin
      start_pending <= candidate;

      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (accept) begin
        done <= 1'b0;
      end else if (finish) begin
        done <= 1'b1;
      end

      if ((start_request & ~candidate) | (start_pending & word_seen)) begin
        refused <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Sequencer behind the test clock gate
  // ===========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_RUN,
    PHASE_TRAIL,
    PHASE_DRAIN
  } phase_t;

  logic       test_clock;
  phase_t     phase;
  logic [3:0] element;
  logic [9:0] address;
  logic       second;
  logic [1:0] drain_count;

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (accept | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test_clock)
  );

  // ---------------------------------------------------------------------------
  // Element decode
  // ---------------------------------------------------------------------------

  logic       checkerboard;
  logic [2:0] step;
  logic       mask_element;
  logic       two_operations;
  logic       descending;
  logic       operation_write;
  logic       operation_value;
  logic       background_even;
  logic       last_operation;
  logic       last_address;
  logic [3:0] next_element;
  logic       next_descending;

  assign mask_element = (element == LAST_ELEMENT);
  assign checkerboard = (element >= 4'd6);
  assign step         = (element >= 4'd6) ? 3'(element - 4'd6) : element[2:0];

  // March C-: w0; r0 w1; r1 w0; down r0 w1; down r1 w0; r0
  always_comb begin
    two_operations  = 1'b0;
    descending      = 1'b0;
    operation_write = 1'b0;
    operation_value = 1'b0;
    if (mask_element) begin
      two_operations  = 1'b1;
      operation_write = ~second;
      operation_value = 1'b1;
    end else begin
      case (step)
        3'd0: begin
          operation_write = 1'b1;
        end
        3'd1: begin
          two_operations  = 1'b1;
          operation_write = second;
          operation_value = second;
        end
        3'd2: begin
          two_operations  = 1'b1;
          operation_write = second;
          operation_value = ~second;
        end
        3'd3: begin
          two_operations  = 1'b1;
          descending      = 1'b1;
          operation_write = second;
          operation_value = second;
        end
        3'd4: begin
          two_operations  = 1'b1;
          descending      = 1'b1;
          operation_write = second;
          operation_value = ~second;
        end
        default: begin
        end
      endcase
    end
  end

  assign next_element    = element + 4'd1;
  assign next_descending = (next_element == 4'd3) || (next_element == 4'd4)
                        || (next_element == 4'd9) || (next_element == 4'd10);
  assign last_operation  = ~two_operations | second;
  assign last_address    = descending ? (address == 10'd0) : (address == 10'd1023);

  // ---------------------------------------------------------------------------
  // Data: the checkerboard bit i of word a is (i + a[0] + a[1]) mod 2
  // ---------------------------------------------------------------------------

  bist_command_t command_next;

  assign background_even = checkerboard & (address[0] ^ address[1]);

  always_comb begin
    command_next           = '0;
    command_next.mask_even = 1'b1;
    case (phase)
      PHASE_LEAD,
      PHASE_TRAIL: begin
        command_next.enable = 1'b1;
      end
      PHASE_RUN: begin
        command_next.enable    = 1'b1;
        command_next.access    = 1'b1;
        command_next.write     = operation_write;
        command_next.address   = address;
        command_next.data_even = background_even ^ operation_value;
        command_next.data_odd  = (checkerboard & ~background_even) ^ operation_value;
        // The mask element writes the odd bits alone, so its read expects
        // the inverse there and the old background in the even bits.
        if (mask_element) begin
          command_next.mask_even = ~operation_write;
          command_next.data_even = operation_write ? ~background_even : background_even;
        end
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      drain_count <= '0;
      command     <= '0;
    end else begin
      command <= command_next;
      case (phase)
        PHASE_LEAD: begin
          phase   <= PHASE_RUN;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
        end
        PHASE_RUN: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (mask_element) begin
              phase <= PHASE_TRAIL;
            end else begin
              element <= next_element;
              address <= next_descending ? 10'd1023 : 10'd0;
            end
          end
        end
        PHASE_TRAIL: begin
          phase       <= PHASE_DRAIN;
          drain_count <= '0;
        end
        PHASE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (finish) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          if (accept) begin
            phase <= PHASE_LEAD;
          end
        end
      endcase
    end
  end

  // The last read is compared two cycles after the macro samples it, and
  // its mismatch reaches the failure record one cycle later.
  assign finish = (phase == PHASE_DRAIN) && (drain_count == 2'd3);

  // ---------------------------------------------------------------------------
  // First failure
  // ---------------------------------------------------------------------------

  // Element and address follow each access to the cycle in which the
  // collars report its compare.
  logic [13:0] access_tag [5];
  logic        clear_pending;
  logic        record_valid;
  logic [2:0]  record_macro;
  logic [13:0] record_tag;
  logic [2:0]  first_macro;

  always_comb begin
    first_macro = 3'd0;
    for (int m = 5; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_macro = 3'(m);
      end
    end
  end

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        access_tag[i] <= '0;
      end
      clear_pending <= 1'b0;
      record_valid  <= 1'b0;
      record_macro  <= '0;
      record_tag    <= '0;
    end else begin
      access_tag[0] <= {element, address};
      for (int i = 1; i < 5; i++) begin
        access_tag[i] <= access_tag[i-1];
      end
      clear_pending <= accept;
      if (accept) begin
        record_valid <= 1'b0;
        record_macro <= '0;
        record_tag   <= '0;
      end else if (!record_valid && (mismatch != 6'd0)) begin
        record_valid <= 1'b1;
        record_macro <= first_macro;
        record_tag   <= access_tag[4];
      end
    end
  end

  assign test_clock_enable = busy;
  assign collar_clear      = clear_pending;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic [5:0] fail_shown;

  // The collars clear their fail bits one cycle after the start is accepted.
  assign fail_shown = clear_pending ? 6'd0 : fail;

  assign status  = {18'd0, fail_shown, 5'd0, refused, done, busy | start_pending};
  assign failure = {record_valid, 4'd0, record_macro, 4'd0, record_tag[13:10], 6'd0, record_tag[9:0]};

endmodule
