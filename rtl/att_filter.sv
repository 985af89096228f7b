// ===========================================================================
// att_filter.sv -- attitude record parser and fixed-gain filter
// ===========================================================================

module att_filter
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        att_valid,
  input  logic [31:0] att_data,
  input  logic        att_start,
  output logic        att_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,
  input  logic [15:0] next_line,
  input  logic        snap_take,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        att_snap_ok,

  output logic [31:0] att_q_w,
  output logic [31:0] att_q_x,
  output logic [31:0] att_q_y,
  output logic [31:0] att_q_z,
  output logic [31:0] bias_x,
  output logic [31:0] bias_y,
  output logic [31:0] bias_z,

  output logic        att_applied_inc,
  output logic        att_late_inc,
  output logic        att_framing_inc
);

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic signed [31:0] INT32_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] INT32_MIN = 32'sh8000_0000;
  localparam logic signed [31:0] ONE       = 32'sh4000_0000;

  localparam logic [3:0] TYPE_RATE = 4'd1;
  localparam logic [3:0] TYPE_STAR = 4'd2;
  localparam logic [3:0] TYPE_SET  = 4'd3;

  // Program entry points
  localparam logic [5:0] ENTRY_STAR = 6'd0;
  localparam logic [5:0] ENTRY_RATE = 6'd22;
  localparam logic [5:0] ENTRY_SET  = 6'd46;

  // =========================================================================
  // Saturation helpers
  // =========================================================================

  function automatic logic signed [31:0] saturate36(input logic signed [35:0] value);
    logic signed [31:0] result;
    if (value > 36'sh0_7FFF_FFFF) begin
      result = INT32_MAX;
    end else if (value < -36'sh0_8000_0000) begin
      result = INT32_MIN;
    end else begin
      result = value[31:0];
    end
    return result;
  endfunction

  function automatic logic signed [31:0] negate32(input logic signed [31:0] value);
    logic signed [31:0] result;
    if (value == INT32_MIN) begin
      result = INT32_MAX;
    end else begin
      result = -value;
    end
    return result;
  endfunction

  function automatic logic signed [31:0] add32(input logic signed [31:0] a, input logic signed [31:0] b);
    logic signed [35:0] sum;
    sum = 36'(a) + 36'(b);
    return saturate36(sum);
  endfunction

  function automatic logic signed [31:0] sub32(input logic signed [31:0] a, input logic signed [31:0] b);
    logic signed [35:0] difference;
    difference = 36'(a) - 36'(b);
    return saturate36(difference);
  endfunction

  // =========================================================================
  // Program
  // =========================================================================

  typedef enum logic [2:0] {
    OP_PRODUCT,
    OP_PREP_HALF,
    OP_UPDATE,
    OP_COPY,
    OP_SET,
    OP_END
  } operation_t;

  typedef enum logic [2:0] {
    A_QW,
    A_QX,
    A_QY,
    A_QZ,
    A_GAIN_ATT,
    A_GAIN_BIAS
  } operand_a_t;

  // B operands: 0..3 are v, 4..7 are d
  typedef logic [2:0] operand_b_t;

  typedef enum logic [3:0] {
    DEST_D0,
    DEST_D1,
    DEST_D2,
    DEST_D3,
    DEST_V1,
    DEST_V2,
    DEST_V3,
    DEST_Q0,
    DEST_Q1,
    DEST_Q2,
    DEST_Q3,
    DEST_B0,
    DEST_B1,
    DEST_B2,
    DEST_SCALE
  } destination_t;

  typedef enum logic [1:0] {
    POST_PLAIN,
    POST_SIGN,
    POST_NEGATE
  } post_t;

  typedef struct packed {
    operation_t   operation;
    logic         barrier;
    operand_a_t   a_select;
    logic         a_negate;
    operand_b_t   b_select;
    logic         subtract;
    logic         first;
    logic         from_bias;
    logic         last;
    destination_t destination;
    post_t        post;
  } micro_t;

  localparam operand_b_t B_V0 = 3'd0;
  localparam operand_b_t B_V1 = 3'd1;
  localparam operand_b_t B_V2 = 3'd2;
  localparam operand_b_t B_V3 = 3'd3;
  localparam operand_b_t B_D0 = 3'd4;
  localparam operand_b_t B_D1 = 3'd5;
  localparam operand_b_t B_D2 = 3'd6;
  localparam operand_b_t B_D3 = 3'd7;

  function automatic micro_t op(input operation_t operation);
    micro_t entry;
    entry = '0;
    entry.operation = operation;
    return entry;
  endfunction

  function automatic micro_t product(input operand_a_t a, input logic a_negate, input operand_b_t b,
                                     input logic subtract, input logic first, input logic last,
                                     input destination_t destination, input post_t post);
    micro_t entry;
    entry = '0;
    entry.operation = OP_PRODUCT;
    entry.a_select = a;
    entry.a_negate = a_negate;
    entry.b_select = b;
    entry.subtract = subtract;
    entry.first = first;
    entry.last = last;
    entry.destination = destination;
    entry.post = post;
    return entry;
  endfunction

  function automatic micro_t with_barrier(input micro_t entry);
    micro_t result;
    result = entry;
    result.barrier = 1'b1;
    return result;
  endfunction

  function automatic micro_t with_bias(input micro_t entry);
    micro_t result;
    result = entry;
    result.from_bias = 1'b1;
    return result;
  endfunction

  // Star records start at 0, rate records at 22 and set records at 46.
  function automatic micro_t program_entry(input logic [5:0] address);
    micro_t entry;
    case (address)
      // error quaternion e = conj(q) (x) m into d
      6'd0:  entry = product(A_QW, 1'b0, B_V0, 1'b0, 1'b1, 1'b0, DEST_D0, POST_SIGN);
      6'd1:  entry = product(A_QX, 1'b1, B_V1, 1'b1, 1'b0, 1'b0, DEST_D0, POST_SIGN);
      6'd2:  entry = product(A_QY, 1'b1, B_V2, 1'b1, 1'b0, 1'b0, DEST_D0, POST_SIGN);
      6'd3:  entry = product(A_QZ, 1'b1, B_V3, 1'b1, 1'b0, 1'b1, DEST_D0, POST_SIGN);
      6'd4:  entry = product(A_QW, 1'b0, B_V1, 1'b0, 1'b1, 1'b0, DEST_D1, POST_NEGATE);
      6'd5:  entry = product(A_QX, 1'b1, B_V0, 1'b0, 1'b0, 1'b0, DEST_D1, POST_NEGATE);
      6'd6:  entry = product(A_QY, 1'b1, B_V3, 1'b0, 1'b0, 1'b0, DEST_D1, POST_NEGATE);
      6'd7:  entry = product(A_QZ, 1'b1, B_V2, 1'b1, 1'b0, 1'b1, DEST_D1, POST_NEGATE);
      6'd8:  entry = product(A_QW, 1'b0, B_V2, 1'b0, 1'b1, 1'b0, DEST_D2, POST_NEGATE);
      6'd9:  entry = product(A_QX, 1'b1, B_V3, 1'b1, 1'b0, 1'b0, DEST_D2, POST_NEGATE);
      6'd10: entry = product(A_QY, 1'b1, B_V0, 1'b0, 1'b0, 1'b0, DEST_D2, POST_NEGATE);
      6'd11: entry = product(A_QZ, 1'b1, B_V1, 1'b0, 1'b0, 1'b1, DEST_D2, POST_NEGATE);
      6'd12: entry = product(A_QW, 1'b0, B_V3, 1'b0, 1'b1, 1'b0, DEST_D3, POST_NEGATE);
      6'd13: entry = product(A_QX, 1'b1, B_V2, 1'b0, 1'b0, 1'b0, DEST_D3, POST_NEGATE);
      6'd14: entry = product(A_QY, 1'b1, B_V1, 1'b1, 1'b0, 1'b0, DEST_D3, POST_NEGATE);
      6'd15: entry = product(A_QZ, 1'b1, B_V0, 1'b0, 1'b0, 1'b1, DEST_D3, POST_NEGATE);

      // bias b_i = sub(b_i, mulsh(GAIN_BIAS, e_i))
      6'd16: entry = with_barrier(with_bias(product(A_GAIN_BIAS, 1'b0, B_D1, 1'b1, 1'b1, 1'b1, DEST_B0, POST_PLAIN)));
      6'd17: entry = with_bias(product(A_GAIN_BIAS, 1'b0, B_D2, 1'b1, 1'b1, 1'b1, DEST_B1, POST_PLAIN));
      6'd18: entry = with_bias(product(A_GAIN_BIAS, 1'b0, B_D3, 1'b1, 1'b1, 1'b1, DEST_B2, POST_PLAIN));

      // correction c_i = mulsh(GAIN_ATT, e_i) into v
      6'd19: entry = product(A_GAIN_ATT, 1'b0, B_D1, 1'b0, 1'b1, 1'b1, DEST_V1, POST_PLAIN);
      6'd20: entry = product(A_GAIN_ATT, 1'b0, B_D2, 1'b0, 1'b1, 1'b1, DEST_V2, POST_PLAIN);
      6'd21: entry = product(A_GAIN_ATT, 1'b0, B_D3, 1'b0, 1'b1, 1'b1, DEST_V3, POST_PLAIN);

      // half rate h_i, rate records only
      6'd22: entry = op(OP_PREP_HALF);

      // d = q (x) (0, v1, v2, v3)
      6'd23: entry = with_barrier(product(A_QX, 1'b0, B_V1, 1'b1, 1'b1, 1'b0, DEST_D0, POST_PLAIN));
      6'd24: entry = product(A_QY, 1'b0, B_V2, 1'b1, 1'b0, 1'b0, DEST_D0, POST_PLAIN);
      6'd25: entry = product(A_QZ, 1'b0, B_V3, 1'b1, 1'b0, 1'b1, DEST_D0, POST_PLAIN);
      6'd26: entry = product(A_QW, 1'b0, B_V1, 1'b0, 1'b1, 1'b0, DEST_D1, POST_PLAIN);
      6'd27: entry = product(A_QY, 1'b0, B_V3, 1'b0, 1'b0, 1'b0, DEST_D1, POST_PLAIN);
      6'd28: entry = product(A_QZ, 1'b0, B_V2, 1'b1, 1'b0, 1'b1, DEST_D1, POST_PLAIN);
      6'd29: entry = product(A_QW, 1'b0, B_V2, 1'b0, 1'b1, 1'b0, DEST_D2, POST_PLAIN);
      6'd30: entry = product(A_QX, 1'b0, B_V3, 1'b1, 1'b0, 1'b0, DEST_D2, POST_PLAIN);
      6'd31: entry = product(A_QZ, 1'b0, B_V1, 1'b0, 1'b0, 1'b1, DEST_D2, POST_PLAIN);
      6'd32: entry = product(A_QW, 1'b0, B_V3, 1'b0, 1'b1, 1'b0, DEST_D3, POST_PLAIN);
      6'd33: entry = product(A_QX, 1'b0, B_V2, 1'b0, 1'b0, 1'b0, DEST_D3, POST_PLAIN);
      6'd34: entry = product(A_QY, 1'b0, B_V1, 1'b1, 1'b0, 1'b1, DEST_D3, POST_PLAIN);

      // q_i = add(q_i, d_i)
      6'd35: entry = op(OP_UPDATE);

      // renormalization: v = q, n = sum of squares, s into d0, q_i = mulsh(q_i, s)
      6'd36: entry = op(OP_COPY);
      6'd37: entry = product(A_QW, 1'b0, B_V0, 1'b0, 1'b1, 1'b0, DEST_SCALE, POST_PLAIN);
      6'd38: entry = product(A_QX, 1'b0, B_V1, 1'b0, 1'b0, 1'b0, DEST_SCALE, POST_PLAIN);
      6'd39: entry = product(A_QY, 1'b0, B_V2, 1'b0, 1'b0, 1'b0, DEST_SCALE, POST_PLAIN);
      6'd40: entry = product(A_QZ, 1'b0, B_V3, 1'b0, 1'b0, 1'b1, DEST_SCALE, POST_PLAIN);
      6'd41: entry = with_barrier(product(A_QW, 1'b0, B_D0, 1'b0, 1'b1, 1'b1, DEST_Q0, POST_PLAIN));
      6'd42: entry = product(A_QX, 1'b0, B_D0, 1'b0, 1'b1, 1'b1, DEST_Q1, POST_PLAIN);
      6'd43: entry = product(A_QY, 1'b0, B_D0, 1'b0, 1'b1, 1'b1, DEST_Q2, POST_PLAIN);
      6'd44: entry = product(A_QZ, 1'b0, B_D0, 1'b0, 1'b1, 1'b1, DEST_Q3, POST_PLAIN);
      6'd45: entry = op(OP_END);

      // set record
      6'd46: entry = op(OP_SET);
      default: entry = op(OP_END);
    endcase
    return entry;
  endfunction

  // =========================================================================
  // Record parser
  // =========================================================================

  typedef enum logic [2:0] {
    PARSE_SEEK,
    PARSE_HEADER,
    PARSE_DISCARD,
    PARSE_HOLD,
    PARSE_PAYLOAD,
    PARSE_BUSY
  } parse_state_t;

  parse_state_t parse_state;
  logic [3:0]   record_type;
  logic [15:0]  record_tag;
  logic [1:0]   payload_index;
  logic         accept;
  logic         known_type;
  logic         last_payload;
  logic         tag_due;
  logic         tag_late;
  logic         engine_start;
  logic         engine_done;
  logic [5:0]   entry_address;

  assign accept = att_valid & att_ready;
  assign known_type = (att_data[31:28] == TYPE_RATE) | (att_data[31:28] == TYPE_STAR) | (att_data[31:28] == TYPE_SET);
  assign last_payload = (record_type == TYPE_RATE) ? (payload_index == 2'd2) : (payload_index == 2'd3);

  // Late: the tag precedes or equals the last snapshot line, next_line - 1.
  assign tag_due = precedes_or_equals(record_tag, next_line);
  assign tag_late = precedes_or_equals(record_tag, next_line - 16'd1);

  assign att_snap_ok = !((parse_state == PARSE_PAYLOAD) | (parse_state == PARSE_BUSY) | ((parse_state == PARSE_HOLD) & (tag_due | tag_late)));

  assign engine_start = accept & ~att_start & (parse_state == PARSE_PAYLOAD) & last_payload;

  always_comb begin
    case (record_type)
      TYPE_STAR: entry_address = ENTRY_STAR;
      TYPE_RATE: entry_address = ENTRY_RATE;
      default:   entry_address = ENTRY_SET;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_SEEK;
      att_ready <= 1'b0;
      record_type <= '0;
      record_tag <= '0;
      payload_index <= '0;
      att_late_inc <= 1'b0;
      att_framing_inc <= 1'b0;
      att_applied_inc <= 1'b0;
    end else begin
      att_late_inc <= 1'b0;
      att_framing_inc <= 1'b0;
      att_applied_inc <= 1'b0;

      case (parse_state)
        PARSE_SEEK, PARSE_HEADER, PARSE_DISCARD, PARSE_PAYLOAD: begin
          att_ready <= 1'b1;
          if (accept) begin
            if (att_start) begin
              record_type <= att_data[31:28];
              record_tag <= att_data[15:0];
              payload_index <= '0;
              if (known_type) begin
                parse_state <= PARSE_HOLD;
                att_ready <= 1'b0;
              end else begin
                parse_state <= PARSE_DISCARD;
              end
              // An unknown type and a cut record are each counted once.
              att_framing_inc <= ~known_type | (parse_state == PARSE_PAYLOAD);
            end else if (parse_state == PARSE_HEADER) begin
              att_framing_inc <= 1'b1;
            end else if (parse_state == PARSE_PAYLOAD) begin
              payload_index <= payload_index + 2'd1;
              if (last_payload) begin
                parse_state <= PARSE_BUSY;
                att_ready <= 1'b0;
              end
            end
          end
        end

        PARSE_HOLD: begin
          if (tag_due | tag_late) begin
            parse_state <= PARSE_PAYLOAD;
            att_ready <= 1'b1;
            att_late_inc <= tag_late;
          end
        end

        PARSE_BUSY: begin
          if (engine_done) begin
            parse_state <= PARSE_HEADER;
            att_ready <= 1'b1;
            att_applied_inc <= 1'b1;
          end
        end

        default: begin
          parse_state <= PARSE_SEEK;
          att_ready <= 1'b0;
        end
      endcase
    end
  end

  // =========================================================================
  // Working registers
  // =========================================================================

  logic signed [31:0] q [4];
  logic signed [31:0] b [3];
  logic signed [31:0] v [4];
  logic signed [31:0] d [4];

  logic         running;
  logic [5:0]   pc;
  micro_t       micro;
  logic         pipeline_empty;
  logic         issue;
  logic         operation_now;

  // Multiplier stage
  logic               multiply_busy;
  logic [1:0]         digit_index;
  logic signed [31:0] multiplicand;
  logic [31:0]        multiplier;
  logic signed [33:0] partial;
  micro_t             multiply_tag;
  logic signed [8:0]  digit;
  logic signed [41:0] digit_sum;
  logic signed [31:0] a_operand;
  logic signed [31:0] b_operand;

  // Accumulate stage
  logic               product_valid;
  logic signed [35:0] product_value;
  micro_t             product_tag;
  logic signed [35:0] accumulator;
  logic signed [35:0] accumulate_base;
  logic signed [31:0] term;

  // Write stage
  logic               write_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  micro_t             write_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0] write_value;
  logic signed [31:0] write_negated;
  logic signed [34:0] scale_wide;
  logic signed [31:0] scale_value;
  logic signed [31:0] write_result;
  logic               error_negative;

  assign micro = program_entry(pc);
  assign pipeline_empty = ~multiply_busy & ~product_valid & ~write_valid;
  assign issue = running & (micro.operation == OP_PRODUCT) & (~multiply_busy | (digit_index == 2'd3)) & (~micro.barrier | pipeline_empty);
  assign operation_now = running & (micro.operation != OP_PRODUCT) & pipeline_empty;
  assign engine_done = operation_now & (micro.operation == OP_END);

  // =========================================================================
  // Sequencer
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
    end else if (engine_start) begin
      running <= 1'b1;
      pc <= entry_address;
    end else if (engine_done) begin
      running <= 1'b0;
    end else if (issue | operation_now) begin
      pc <= pc + 6'd1;
    end
  end

  // =========================================================================
  // Digit-serial multiplier, 32 x 8 bits a cycle
  // =========================================================================

  always_comb begin
    case (micro.a_select)
      A_QW:        a_operand = q[0];
      A_QX:        a_operand = q[1];
      A_QY:        a_operand = q[2];
      A_QZ:        a_operand = q[3];
      A_GAIN_ATT:  a_operand = cfg.gain_att;
      default:     a_operand = cfg.gain_bias;
    endcase
  end

  assign b_operand = micro.b_select[2] ? d[micro.b_select[1:0]] : v[micro.b_select[1:0]];

  // Low digits are unsigned, the top digit carries the sign.
  assign digit = {(digit_index == 2'd3) & multiplier[7], multiplier[7:0]};
  assign digit_sum = 42'(partial) + multiplicand * digit;

  logic last_digit;
  logic issue_clock;
  logic digit_clock;
  logic product_clock;

  assign last_digit = multiply_busy & (digit_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= last_digit;
      if (issue) begin
        multiply_busy <= 1'b1;
      end else if (last_digit) begin
        multiply_busy <= 1'b0;
      end
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (issue | multiply_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (digit_clock)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (last_digit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge issue_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiply_tag <= '0;
    end else begin
      multiplicand <= micro.a_negate ? negate32(a_operand) : a_operand;
      multiply_tag <= micro;
    end
  end

  // A new issue in the last digit cycle takes priority over the shift
  always_ff @(posedge digit_clock or negedge rst_n) begin
    if (!rst_n) begin
      digit_index <= '0;
      multiplier <= '0;
      partial <= '0;
    end else if (issue) begin
      digit_index <= '0;
      multiplier <= b_operand;
      partial <= '0;
    end else begin
      digit_index <= digit_index + 2'd1;
      multiplier <= multiplier >> 8;
      partial <= 34'(digit_sum >>> 8);
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_value <= '0;
      product_tag <= '0;
    end else begin
      product_value <= 36'(digit_sum >>> 6);
      product_tag <= multiply_tag;
    end
  end

  // =========================================================================
  // Accumulate, one exact sum per group
  // =========================================================================

  assign term = saturate36(product_value);

  // A group's start value is loaded in the last digit cycle of its first
  // product, which keeps the start-value mux off the accumulate path.
  always_comb begin
    if (!multiply_tag.from_bias) begin
      accumulate_base = '0;
    end else begin
      case (multiply_tag.destination)
        DEST_B0: accumulate_base = 36'(b[0]);
        DEST_B1: accumulate_base = 36'(b[1]);
        default: accumulate_base = 36'(b[2]);
      endcase
    end
  end

  logic group_start;
  logic accumulator_clock;
  logic write_tag_clock;

  assign group_start = last_digit & multiply_tag.first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= product_valid & product_tag.last;
    end
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (group_start | product_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  clock_gate u_write_tag_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_tag_clock)
  );

  always_ff @(posedge accumulator_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (group_start) begin
      accumulator <= accumulate_base;
    end else begin
      accumulator <= product_tag.subtract ? accumulator - 36'(term) : accumulator + 36'(term);
    end
  end

  always_ff @(posedge write_tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_tag <= '0;
    end else begin
      write_tag <= product_tag;
    end
  end

  // =========================================================================
  // Write stage
  // =========================================================================

  assign write_value = saturate36(accumulator);
  assign write_negated = negate32(write_value);

  // s = sat32(floor((3 * 2^30 - n) / 2)) at full width
  assign scale_wide = 35'sh0_C000_0000 - 35'(write_value);
  assign scale_value = saturate36(36'(scale_wide >>> 1));

  always_comb begin
    case (write_tag.post)
      POST_SIGN:   write_result = write_value[31] ? write_negated : write_value;
      POST_NEGATE: write_result = error_negative ? write_negated : write_value;
      default:     write_result = (write_tag.destination == DEST_SCALE) ? scale_value : write_value;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_negative <= 1'b0;
    end else if (write_valid & (write_tag.post == POST_SIGN)) begin
      error_negative <= write_value[31];
    end
  end

  // =========================================================================
  // Operand registers v and d
  // =========================================================================

  logic payload_load;

  assign payload_load = accept & ~att_start & (parse_state == PARSE_PAYLOAD);

  // v keeps the free-running clock because its payload loads follow
  // att_valid and att_start, whose input delay leaves no time for a gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        v[i] <= '0;
      end
    end else begin
      if (payload_load) begin
        if (record_type == TYPE_RATE) begin
          v[payload_index + 2'd1] <= att_data;
        end else begin
          v[payload_index] <= att_data;
        end
      end

      if (operation_now & (micro.operation == OP_PREP_HALF) & (record_type == TYPE_RATE)) begin
        for (int i = 1; i < 4; i++) begin
          v[i] <= sub32(v[i], b[i - 1]) >>> 1;
        end
      end

      if (operation_now & (micro.operation == OP_COPY)) begin
        for (int i = 0; i < 4; i++) begin
          v[i] <= q[i];
        end
      end

      if (write_valid) begin
        case (write_tag.destination)
          DEST_V1: v[1] <= write_result;
          DEST_V2: v[2] <= write_result;
          DEST_V3: v[3] <= write_result;
          default: ;
        endcase
      end
    end
  end

  logic [3:0] d_enable;
  logic [3:0] d_clock;

  assign d_enable[0] = write_valid & ((write_tag.destination == DEST_D0) | (write_tag.destination == DEST_SCALE));
  assign d_enable[1] = write_valid & (write_tag.destination == DEST_D1);
  assign d_enable[2] = write_valid & (write_tag.destination == DEST_D2);
  assign d_enable[3] = write_valid & (write_tag.destination == DEST_D3);

  for (genvar i = 0; i < 4; i++) begin : g_d_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (d_enable[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (d_clock[i])
    );

    always_ff @(posedge d_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        d[i] <= '0;
      end else begin
        d[i] <= write_result;
      end
    end
  end

  // =========================================================================
  // Attitude state, clock-gated per register
  // =========================================================================

  // The gates stay open during reset so that a reset applied from time zero,
  // with no falling edge, still reaches these flops in simulation.

  logic [3:0] q_enable;
  logic [2:0] b_enable;
  logic [3:0] q_clock;
  logic [2:0] b_clock;
  logic signed [31:0] q_next [4];
  logic       update_now;
  logic       set_now;

  assign update_now = operation_now & (micro.operation == OP_UPDATE);
  assign set_now = operation_now & (micro.operation == OP_SET);

  for (genvar i = 0; i < 4; i++) begin : g_quaternion
    assign q_enable[i] = update_now | set_now | (write_valid & (write_tag.destination == destination_t'(DEST_Q0 + 4'(i))));

    always_comb begin
      if (set_now) begin
        q_next[i] = v[i];
      end else if (update_now) begin
        q_next[i] = add32(q[i], d[i]);
      end else begin
        q_next[i] = write_result;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (q_enable[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (q_clock[i])
    );

    always_ff @(posedge q_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        q[i] <= (i == 0) ? ONE : 32'sd0;
      end else begin
        q[i] <= q_next[i];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_bias
    assign b_enable[i] = write_valid & (write_tag.destination == destination_t'(DEST_B0 + 4'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (b_enable[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (b_clock[i])
    );

    always_ff @(posedge b_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        b[i] <= '0;
      end else begin
        b[i] <= write_result;
      end
    end
  end

  // =========================================================================
  // Outputs
  // =========================================================================

  assign att_q_w = q[0];
  assign att_q_x = q[1];
  assign att_q_y = q[2];
  assign att_q_z = q[3];
  assign bias_x = b[0];
  assign bias_y = b[1];
  assign bias_z = b[2];

endmodule
