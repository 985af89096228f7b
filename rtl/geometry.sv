// ===========================================================================
// geometry.sv -- line program on one shared multiplier
// ===========================================================================

module geometry
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  config_t     cfg,

  // Snapshot
  output logic [15:0] next_line,
  input  logic        att_snap_ok,
  input  logic [31:0] att_q_w,
  input  logic [31:0] att_q_x,
  input  logic [31:0] att_q_y,
  input  logic [31:0] att_q_z,
  input  logic        commit_due,
  output logic        snap_take,

  // Ray table
  input  logic [1:0]  rt_half_free,
  output logic        rt_we,
  output logic        rt_half,
  output logic [5:0]  rt_index,
  output logic [15:0] rt_line_off,
  output logic [15:0] rt_col_off,
  output logic        rt_done,
  output logic [15:0] rt_line,

  // Status
  output logic        geometry_busy,
  output logic [15:0] geom_cycles,
  output logic        tile_active,
  output logic        tile_pending,
  output logic        look_clamp_inc,
  output logic        post_clamp_inc,
  output logic        tile_wait_inc,

  // DEM store
  input  logic        dem_tile_ready,
  input  logic        dem_tile_late,
  input  logic        dem_tile_active,
  input  logic        dem_tile_pending,
  input  logic [23:0] dem_origin_x,
  input  logic [23:0] dem_origin_y,
  output logic        lookup_valid,
  output logic [5:0]  lookup_row,
  output logic [5:0]  lookup_column,
  output logic [1:0]  lookup_tag,
  input  logic        lookup_ready,
  input  logic        posts_valid,
  input  logic [1:0]  posts_tag,
  input  logic [63:0] posts
);

  // -------------------------------------------------------------------------
  // Program constants
  // -------------------------------------------------------------------------

  localparam int         RAY_SLOTS = 4;
  localparam logic [5:0] LAST_RAY  = 6'(RAYS - 1);

  localparam logic [4:0] STEP_ROTATE   = 5'd0;
  localparam logic [4:0] STEP_RECIP    = 5'd1;
  localparam logic [4:0] STEP_RECIP_END = 5'd8;
  localparam logic [4:0] STEP_RATIO    = 5'd9;
  localparam logic [4:0] STEP_GROUND   = 5'd10;
  localparam logic [4:0] STEP_POST     = 5'd11;
  localparam logic [4:0] STEP_LOOKUP   = 5'd12;
  localparam logic [4:0] STEP_BILINEAR = 5'd13;
  localparam logic [4:0] STEP_HEIGHT   = 5'd14;
  localparam logic [4:0] STEP_OFFSET   = 5'd15;

  localparam logic [3:0] WB_MATRIX = 4'd0;
  localparam logic [3:0] WB_ROTATE = 4'd1;
  localparam logic [3:0] WB_E      = 4'd2;
  localparam logic [3:0] WB_R      = 4'd3;
  localparam logic [3:0] WB_U0     = 4'd4;
  localparam logic [3:0] WB_U1     = 4'd5;
  localparam logic [3:0] WB_GX     = 4'd6;
  localparam logic [3:0] WB_GY     = 4'd7;
  localparam logic [3:0] WB_PU     = 4'd8;
  localparam logic [3:0] WB_PV     = 4'd9;
  localparam logic [3:0] WB_TOP    = 4'd10;
  localparam logic [3:0] WB_BOT    = 4'd11;
  localparam logic [3:0] WB_H      = 4'd12;
  localparam logic [3:0] WB_COL    = 4'd13;
  localparam logic [3:0] WB_LINE   = 4'd14;

  localparam logic [31:0] ONE_Q30        = 32'h4000_0000;
  localparam logic [31:0] HALF_Q30       = 32'h2000_0000;
  localparam logic [31:0] THREE_HALF_Q30 = 32'h6000_0000;
  localparam logic [13:0] POST_LIMIT     = 14'd16127;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_MATRIX,
    PHASE_SETTLE,
    PHASE_RAYS,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    logic [3:0] writeback;
    logic [1:0] slot;
    logic [5:0] ray;
    logic [4:0] index;
  } tag_t;

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function automatic logic [31:0] saturate32(input logic signed [35:0] value);
    if (value > 36'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -36'sh0_8000_0000) begin
      return 32'h8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic [31:0] add32(input logic [31:0] a, input logic [31:0] b);
    logic signed [35:0] sum;
    sum = 36'($signed(a)) + 36'($signed(b));
    return saturate32(sum);
  endfunction

  function automatic logic [15:0] saturate16(input logic [31:0] value);
    if ($signed(value) > 32'sd32767) begin
      return 16'h7FFF;
    end else if ($signed(value) < -32'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [31:0] extend16(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  // Rotation products run u2, u0, u1 so that z is ready first.
  function automatic logic [1:0] rotation_row(input logic [4:0] index);
    case (index)
      5'd0, 5'd1, 5'd2: return 2'd2;
      5'd3, 5'd4, 5'd5: return 2'd0;
      default:          return 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] rotation_column(input logic [4:0] index);
    case (index)
      5'd0, 5'd3, 5'd6: return 2'd0;
      5'd1, 5'd4, 5'd7: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Sequencer state
  // -------------------------------------------------------------------------

  phase_t      phase;
  logic [4:0]  matrix_index;
  logic        matrix_done;
  logic [4:0]  step;
  logic [1:0]  slot;
  logic [3:0]  index;
  logic [1:0]  iteration;
  logic [5:0]  group_base;
  logic [1:0]  group_last_slot;
  logic [5:0]  ray;
  logic [15:0] program_line;
  logic        commit_applied;
  logic        setup_position;
  logic        setup_position_y;
  logic        setup_nominal;
  logic        wait_counted;
  logic [15:0] cycle_count;
  logic [2:0]  outstanding [RAY_SLOTS];

  logic        start_ok;
  logic        op_ready;
  logic        mul_issue;
  logic        ray_issue;
  logic [3:0]  last_index;
  logic        step_end;
  logic        group_end;
  logic        program_end;

  assign group_last_slot = (group_base < 6'd24) ? 2'd3 : 2'd2;
  assign ray = group_base + {4'd0, slot};

  // -------------------------------------------------------------------------
  // Working registers
  // -------------------------------------------------------------------------

  logic [31:0] quaternion [4];
  logic [31:0] matrix     [9];
  logic [31:0] look       [3];
  logic [31:0] nominal;
  logic [31:0] position_x;
  logic [31:0] position_y;
  logic [31:0] auxiliary_a;
  logic [31:0] auxiliary_b;
  logic [31:0] auxiliary_sum;

  logic [31:0] slot_z   [RAY_SLOTS];
  logic [31:0] slot_r   [RAY_SLOTS];
  logic [31:0] slot_e   [RAY_SLOTS];
  logic [31:0] slot_u0  [RAY_SLOTS];
  logic [31:0] slot_u1  [RAY_SLOTS];
  logic [31:0] slot_top [RAY_SLOTS];
  logic [31:0] slot_bot [RAY_SLOTS];
  logic [13:0] slot_pu  [RAY_SLOTS];
  logic [13:0] slot_pv  [RAY_SLOTS];
  logic        slot_clamped [RAY_SLOTS];

  // -------------------------------------------------------------------------
  // Snapshot and program start
  // -------------------------------------------------------------------------

  assign start_ok  = (phase == PHASE_IDLE) && rt_half_free[next_line[0]] && att_snap_ok;
  assign snap_take = start_ok && dem_tile_ready;

  // Gates with a reset stay open during reset so that a reset from time
  // zero reaches the gated flops in simulation.
  logic snap_clock;

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clock)
  );

  always_ff @(posedge snap_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_line      <= 16'd0;
      program_line   <= 16'd0;
      commit_applied <= 1'b0;
    end else begin
      next_line      <= next_line + 16'd1;
      program_line   <= next_line;
      commit_applied <= commit_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_position   <= 1'b0;
      setup_position_y <= 1'b0;
      setup_nominal    <= 1'b0;
      wait_counted   <= 1'b0;
      tile_wait_inc  <= 1'b0;
    end else begin
      setup_position   <= snap_take;
      setup_position_y <= setup_position;
      setup_nominal    <= setup_position_y;
      tile_wait_inc  <= 1'b0;
      if (snap_take) begin
        wait_counted   <= 1'b0;
      end else if (start_ok && (dem_tile_late || !dem_tile_active) && !wait_counted) begin
        wait_counted  <= 1'b1;
        tile_wait_inc <= 1'b1;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_quaternion
    logic [31:0] sample;
    assign sample = (c == 0) ? att_q_w : (c == 1) ? att_q_x : (c == 2) ? att_q_y : att_q_z;
    gated_register #(.WIDTH(32)) u_register (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (snap_take),
      .d         (sample),
      .q         (quaternion[c])
    );
  end

  // The active set changes at the snapshot edge, so the position is taken
  // from the cycle after it, one axis a cycle on the shared adder.
  logic position_x_clock;
  logic position_y_clock;

  clock_gate u_position_x_gate (
    .clk         (clk),
    .enable      (setup_position || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_x_clock)
  );

  clock_gate u_position_y_gate (
    .clk         (clk),
    .enable      (setup_position_y || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_y_clock)
  );

  always_ff @(posedge position_x_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_x <= 32'd0;
    end else begin
      position_x <= commit_applied ? cfg.pos_x : auxiliary_sum;
    end
  end

  always_ff @(posedge position_y_clock or negedge rst_n) begin
    if (!rst_n) begin
      position_y <= 32'd0;
    end else begin
      position_y <= commit_applied ? cfg.pos_y : auxiliary_sum;
    end
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  always_comb begin
    case (step)
      STEP_ROTATE:                 last_index = 4'd8;
      STEP_HEIGHT, STEP_LOOKUP:    last_index = 4'd0;
      default: begin
        if (step >= STEP_RECIP && step <= STEP_RECIP_END) begin
          last_index = 4'd0;
        end else begin
          last_index = 4'd1;
        end
      end
    endcase
  end

  assign op_ready = (step == STEP_ROTATE || index != 4'd0 || outstanding[slot] == 3'd0)
                  && (step != STEP_LOOKUP || lookup_ready);
  assign ray_issue    = (phase == PHASE_RAYS) && op_ready;
  assign mul_issue    = (phase == PHASE_MATRIX) || (ray_issue && step != STEP_LOOKUP);
  assign step_end     = (index == last_index) && (slot == group_last_slot);
  assign group_end    = step_end && (step == STEP_OFFSET);
  assign program_end  = group_end && (group_base + {4'd0, group_last_slot} == LAST_RAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      matrix_index <= 5'd0;
      step         <= STEP_ROTATE;
      slot         <= 2'd0;
      index        <= 4'd0;
      iteration    <= 2'd0;
      group_base   <= 6'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (snap_take) begin
            phase        <= PHASE_MATRIX;
            matrix_index <= 5'd0;
          end
        end
        PHASE_MATRIX: begin
          matrix_index <= matrix_index + 5'd1;
          if (matrix_index == 5'd17) begin
            phase <= PHASE_SETTLE;
          end
        end
        PHASE_SETTLE: begin
          if (matrix_done) begin
            phase      <= PHASE_RAYS;
            step       <= STEP_ROTATE;
            slot       <= 2'd0;
            index      <= 4'd0;
            iteration  <= 2'd0;
            group_base <= 6'd0;
          end
        end
        PHASE_RAYS: begin
          if (ray_issue) begin
            if (index != last_index) begin
              index <= index + 4'd1;
            end else begin
              index <= 4'd0;
              if (slot != group_last_slot) begin
                slot <= slot + 2'd1;
              end else begin
                slot <= 2'd0;
                case (step)
                  STEP_GROUND: begin
                    step <= (iteration == 2'd3) ? STEP_OFFSET : STEP_POST;
                  end
                  STEP_HEIGHT: begin
                    step      <= STEP_GROUND;
                    iteration <= iteration + 2'd1;
                  end
                  STEP_OFFSET: begin
                    step       <= STEP_ROTATE;
                    iteration  <= 2'd0;
                    group_base <= group_base + {4'd0, group_last_slot} + 6'd1;
                  end
                  default: begin
                    step <= step + 5'd1;
                  end
                endcase
              end
            end
            if (program_end) begin
              phase <= PHASE_DRAIN;
            end
          end
        end
        PHASE_DRAIN: begin
          if (rt_we && rt_index == LAST_RAY) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Operand selection
  // -------------------------------------------------------------------------

  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] operand_b;
  logic [31:0] operand_a;
  logic [4:0]  operand_shift;
  logic [3:0]  operand_writeback;
  logic [32:0] difference;
  logic        first_recip;
  logic [31:0] rotation_entry;

  logic [31:0] current_z;
  logic [31:0] current_r;
  logic [31:0] current_e;
  logic [31:0] current_u0;
  logic [31:0] current_u1;
  logic [31:0] current_top;
  logic [31:0] current_bot;
  logic [13:0] current_pu;
  logic [13:0] current_pv;

  assign current_z   = slot_z[slot];
  assign current_r   = slot_r[slot];
  assign current_e   = slot_e[slot];
  assign current_u0  = slot_u0[slot];
  assign current_u1  = slot_u1[slot];
  assign current_top = slot_top[slot];
  assign current_bot = slot_bot[slot];
  assign current_pu  = slot_pu[slot];
  assign current_pv  = slot_pv[slot];

  always_comb begin
    operand_x         = 32'd0;
    operand_y         = 32'd0;
    operand_b         = 32'd0;
    operand_shift     = 5'd30;
    operand_writeback = WB_MATRIX;
    if (phase == PHASE_MATRIX) begin
      case (matrix_index)
        5'd0:    begin operand_x = quaternion[2]; operand_b = quaternion[2]; end
        5'd1:    begin operand_x = quaternion[3]; operand_b = quaternion[3]; end
        5'd2:    begin operand_x = quaternion[1]; operand_b = quaternion[2]; end
        5'd3:    begin operand_x = quaternion[0]; operand_b = quaternion[3]; end
        5'd4:    begin operand_x = quaternion[1]; operand_b = quaternion[3]; end
        5'd5:    begin operand_x = quaternion[0]; operand_b = quaternion[2]; end
        5'd6:    begin operand_x = quaternion[1]; operand_b = quaternion[2]; end
        5'd7:    begin operand_x = quaternion[0]; operand_b = quaternion[3]; end
        5'd8:    begin operand_x = quaternion[1]; operand_b = quaternion[1]; end
        5'd9:    begin operand_x = quaternion[3]; operand_b = quaternion[3]; end
        5'd10:   begin operand_x = quaternion[2]; operand_b = quaternion[3]; end
        5'd11:   begin operand_x = quaternion[0]; operand_b = quaternion[1]; end
        5'd12:   begin operand_x = quaternion[1]; operand_b = quaternion[3]; end
        5'd13:   begin operand_x = quaternion[0]; operand_b = quaternion[2]; end
        5'd14:   begin operand_x = quaternion[2]; operand_b = quaternion[3]; end
        5'd15:   begin operand_x = quaternion[0]; operand_b = quaternion[1]; end
        5'd16:   begin operand_x = quaternion[1]; operand_b = quaternion[1]; end
        default: begin operand_x = quaternion[2]; operand_b = quaternion[2]; end
      endcase
    end else begin
      case (step)
        STEP_ROTATE: begin
          operand_x         = rotation_entry;
          operand_b         = look[rotation_column({1'b0, index})];
          operand_writeback = WB_ROTATE;
        end
        STEP_RATIO: begin
          operand_x         = index[0] ? current_u1 : current_u0;
          operand_b         = current_r;
          operand_shift     = 5'd29;
          operand_writeback = index[0] ? WB_U1 : WB_U0;
        end
        STEP_GROUND: begin
          operand_x         = cfg.altitude;
          operand_y         = (iteration == 2'd0) ? 32'd0 : current_e;
          operand_b         = index[0] ? current_u1 : current_u0;
          operand_writeback = index[0] ? WB_GY : WB_GX;
        end
        STEP_POST: begin
          operand_x         = index[0] ? current_r : current_z;
          operand_y         = index[0] ? {dem_origin_y, 8'd0} : {dem_origin_x, 8'd0};
          operand_b         = cfg.post_scale;
          operand_shift     = 5'd24;
          operand_writeback = index[0] ? WB_PV : WB_PU;
        end
        STEP_BILINEAR: begin
          operand_x         = index[0] ? extend16(current_bot[31:16]) : extend16(current_top[31:16]);
          operand_y         = index[0] ? extend16(current_bot[15:0]) : extend16(current_top[15:0]);
          operand_b         = {24'd0, current_pu[7:0]};
          operand_shift     = 5'd0;
          operand_writeback = index[0] ? WB_BOT : WB_TOP;
        end
        STEP_HEIGHT: begin
          operand_x         = current_bot;
          operand_y         = current_top;
          operand_b         = {24'd0, current_pv[7:0]};
          operand_shift     = 5'd8;
          operand_writeback = WB_H;
        end
        STEP_OFFSET: begin
          operand_x         = index[0] ? position_y : nominal;
          operand_y         = index[0] ? current_r : current_z;
          operand_b         = index[0] ? cfg.inv_gsd_y : cfg.inv_gsd_x;
          operand_shift     = 5'd27;
          operand_writeback = index[0] ? WB_LINE : WB_COL;
        end
        default: begin
          if (step == STEP_RECIP) begin
            operand_x         = THREE_HALF_Q30;
            operand_y         = current_z;
            operand_b         = current_z;
            operand_writeback = WB_E;
          end else if (step[0]) begin
            operand_x         = current_r;
            operand_b         = current_z;
            operand_writeback = WB_E;
          end else begin
            operand_x         = current_r;
            operand_b         = current_e;
            operand_shift     = 5'd29;
            operand_writeback = WB_R;
          end
        end
      endcase
    end
  end

  // Rotation order u2, u0, u1 reads matrix rows 2, 0, 1.
  always_comb begin
    case (index)
      4'd0:    rotation_entry = matrix[6];
      4'd1:    rotation_entry = matrix[7];
      4'd2:    rotation_entry = matrix[8];
      4'd3:    rotation_entry = matrix[0];
      4'd4:    rotation_entry = matrix[1];
      4'd5:    rotation_entry = matrix[2];
      4'd6:    rotation_entry = matrix[3];
      4'd7:    rotation_entry = matrix[4];
      default: rotation_entry = matrix[5];
    endcase
  end

  assign difference  = {operand_x[31], operand_x} - {operand_y[31], operand_y};
  assign operand_a   = saturate32({{3{difference[32]}}, difference});
  assign first_recip = ray_issue && (step == STEP_RECIP);

  // -------------------------------------------------------------------------
  // Shared adder: position, nominal point and look vector steps
  // -------------------------------------------------------------------------

  logic        look_advance;
  logic [1:0]  look_component;
  logic [31:0] look_current;
  logic [31:0] look_step;
  logic        nominal_advance;

  assign look_advance    = ray_issue && step == STEP_ROTATE && index >= 4'd6;
  assign look_component  = index[1:0] + 2'd2;
  assign nominal_advance = ray_issue && step == STEP_OFFSET && index == 4'd0;

  always_comb begin
    case (look_component)
      2'd0: begin
        look_current = look[0];
        look_step    = cfg.look_dx;
      end
      2'd1: begin
        look_current = look[1];
        look_step    = cfg.look_dy;
      end
      default: begin
        look_current = look[2];
        look_step    = cfg.look_dz;
      end
    endcase
  end

  always_comb begin
    auxiliary_a = nominal;
    auxiliary_b = cfg.nom_dx;
    if (setup_position) begin
      auxiliary_a = position_x;
      auxiliary_b = cfg.vel_x;
    end else if (setup_position_y) begin
      auxiliary_a = position_y;
      auxiliary_b = cfg.vel_y;
    end else if (setup_nominal) begin
      auxiliary_a = position_x;
      auxiliary_b = cfg.nom_x0;
    end else if (step == STEP_ROTATE) begin
      auxiliary_a = look_current;
      auxiliary_b = look_step;
    end
  end

  assign auxiliary_sum = add32(auxiliary_a, auxiliary_b);

  // Each look component steps at the last rotation product that reads it
  // (indexes 6, 7 and 8), after the product has taken the old value.
  for (genvar c = 0; c < 3; c++) begin : g_look
    logic [31:0] start;
    logic        advance;
    assign start   = (c == 0) ? cfg.look_x0 : (c == 1) ? cfg.look_y0 : cfg.look_z0;
    assign advance = look_advance && look_component == 2'(c);
    gated_register #(.WIDTH(32)) u_register (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (setup_position || advance),
      .d         (setup_position ? start : auxiliary_sum),
      .q         (look[c])
    );
  end

  gated_register #(.WIDTH(32)) u_nominal (
    .clk       (clk),
    .test_enable (scan_en),
    .enable    (setup_nominal || nominal_advance),
    .d         (auxiliary_sum),
    .q         (nominal)
  );

  // -------------------------------------------------------------------------
  // Multiplier
  // -------------------------------------------------------------------------

  tag_t        issue_tag;
  tag_t        result_tag;
  logic        result_valid;
  logic [31:0] product;

  assign issue_tag.writeback = operand_writeback;
  assign issue_tag.slot      = slot;
  assign issue_tag.ray       = ray;
  assign issue_tag.index     = (phase == PHASE_MATRIX) ? matrix_index : {1'b0, index};

  geometry_multiplier #(.TAG_WIDTH($bits(tag_t))) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (mul_issue),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .shift        (operand_shift),
    .tag          (issue_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result       (product)
  );

  // -------------------------------------------------------------------------
  // Writeback
  // -------------------------------------------------------------------------

  logic               wb_rotate;
  logic [1:0]         wb_row;
  logic [1:0]         wb_column;
  logic signed [35:0] addend;
  logic               subtract;
  logic               double;
  logic               matrix_part;
  logic [3:0]         matrix_entry;
  logic               matrix_diagonal;
  logic               matrix_negative;
  logic signed [35:0] term;
  logic signed [35:0] sum;
  logic signed [35:0] accumulator;
  logic [31:0]        value;
  logic [31:0]        z_value;
  logic               look_clamped;
  logic [13:0]        post_value;
  logic               post_clamped;
  logic [15:0]        column_offset;

  assign wb_rotate = result_valid && result_tag.writeback == WB_ROTATE;
  assign wb_row    = rotation_row(result_tag.index);
  assign wb_column = rotation_column(result_tag.index);

  // Each matrix entry is two products, both doubled and summed exactly.
  assign matrix_part     = result_tag.index[0];
  assign matrix_entry    = result_tag.index[4:1];
  assign matrix_diagonal = (matrix_entry == 4'd0) || (matrix_entry == 4'd4) || (matrix_entry == 4'd8);
  assign matrix_negative = !(matrix_entry == 4'd2 || matrix_entry == 4'd3 || matrix_entry == 4'd7);

  always_comb begin
    addend   = 36'sd0;
    subtract = 1'b0;
    double   = 1'b0;
    case (result_tag.writeback)
      WB_MATRIX: begin
        double = 1'b1;
        if (matrix_part) begin
          addend   = accumulator;
          subtract = matrix_negative;
        end else if (matrix_diagonal) begin
          addend   = 36'($signed(ONE_Q30));
          subtract = 1'b1;
        end
      end
      WB_ROTATE: addend = (wb_column == 2'd0) ? 36'sd0 : accumulator;
      WB_E: begin
        addend   = 36'($signed(ONE_Q30));
        subtract = 1'b1;
      end
      WB_GX:   addend = 36'($signed(position_x));
      WB_GY:   addend = 36'($signed(position_y));
      WB_TOP:  addend = 36'($signed({slot_top[result_tag.slot][15:0], 8'd0}));
      WB_BOT:  addend = 36'($signed({slot_bot[result_tag.slot][15:0], 8'd0}));
      WB_H:    addend = 36'($signed(slot_top[result_tag.slot]));
      default: addend = 36'sd0;
    endcase
  end

  assign term  = double ? 36'($signed(product)) <<< 1 : 36'($signed(product));
  assign sum   = subtract ? addend - term : addend + term;
  assign value = saturate32(sum);

  logic accumulator_clock;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (wb_rotate || (result_valid && result_tag.writeback == WB_MATRIX)),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= sum;
  end

  // z = max(u2, 2^29)
  assign look_clamped = $signed(value) < $signed(HALF_Q30);
  assign z_value      = look_clamped ? HALF_Q30 : value;

  // Post coordinates are held to 0 .. 62 + 255/256.
  always_comb begin
    post_clamped = 1'b1;
    if (value[31]) begin
      post_value = 14'd0;
    end else if (value > {18'd0, POST_LIMIT}) begin
      post_value = POST_LIMIT;
    end else begin
      post_value   = value[13:0];
      post_clamped = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Rotation matrix
  // -------------------------------------------------------------------------

  for (genvar m = 0; m < 9; m++) begin : g_matrix
    logic written;
    assign written = result_valid && result_tag.writeback == WB_MATRIX && result_tag.index == 5'(2 * m + 1);
    gated_register #(.WIDTH(32)) u_register (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (written),
      .d         (value),
      .q         (matrix[m])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_done <= 1'b0;
    end else begin
      matrix_done <= result_valid && result_tag.writeback == WB_MATRIX && result_tag.index == 5'd17;
    end
  end

  // -------------------------------------------------------------------------
  // Ray slot registers
  // -------------------------------------------------------------------------

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    logic here;
    logic posts_here;
    logic z_write;
    logic r_write;
    logic e_write;
    logic u0_write;
    logic u1_write;
    logic top_write;
    logic bot_write;
    logic pu_write;
    logic pv_write;
    logic r_from_issue;
    logic issue_here;
    logic done_here;

    assign here         = result_valid && result_tag.slot == 2'(s);
    assign posts_here   = posts_valid && posts_tag == 2'(s);
    assign r_from_issue = first_recip && slot == 2'(s);
    assign z_write      = here && ((wb_rotate && wb_row == 2'd2 && wb_column == 2'd2) || result_tag.writeback == WB_GX);
    assign u0_write     = here && ((wb_rotate && wb_row == 2'd0 && wb_column == 2'd2) || result_tag.writeback == WB_U0);
    assign u1_write     = here && ((wb_rotate && wb_row == 2'd1 && wb_column == 2'd2) || result_tag.writeback == WB_U1);
    assign r_write      = r_from_issue || (here && (result_tag.writeback == WB_R || result_tag.writeback == WB_GY));
    assign e_write      = here && (result_tag.writeback == WB_E || result_tag.writeback == WB_H);
    assign pu_write     = here && result_tag.writeback == WB_PU;
    assign pv_write     = here && result_tag.writeback == WB_PV;
    assign top_write    = posts_here || (here && result_tag.writeback == WB_TOP);
    assign bot_write    = posts_here || (here && result_tag.writeback == WB_BOT);

    gated_register #(.WIDTH(32)) u_z (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (z_write),
      .d         (wb_rotate ? z_value : value),
      .q         (slot_z[s])
    );

    gated_register #(.WIDTH(32)) u_r (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (r_write),
      .d         (r_from_issue ? operand_a : value),
      .q         (slot_r[s])
    );

    gated_register #(.WIDTH(32)) u_e (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (e_write),
      .d         (value),
      .q         (slot_e[s])
    );

    gated_register #(.WIDTH(32)) u_u0 (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (u0_write),
      .d         (value),
      .q         (slot_u0[s])
    );

    gated_register #(.WIDTH(32)) u_u1 (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (u1_write),
      .d         (value),
      .q         (slot_u1[s])
    );

    gated_register #(.WIDTH(32)) u_top (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (top_write),
      .d         (posts_here ? posts[31:0] : value),
      .q         (slot_top[s])
    );

    gated_register #(.WIDTH(32)) u_bot (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (bot_write),
      .d         (posts_here ? posts[63:32] : value),
      .q         (slot_bot[s])
    );

    gated_register #(.WIDTH(14)) u_pu (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (pu_write),
      .d         (post_value),
      .q         (slot_pu[s])
    );

    gated_register #(.WIDTH(14)) u_pv (
      .clk       (clk),
      .test_enable (scan_en),
      .enable    (pv_write),
      .d         (post_value),
      .q         (slot_pv[s])
    );

    // Results still in flight for this slot
    assign issue_here = ray_issue && slot == 2'(s);
    assign done_here  = (here && result_tag.writeback != WB_MATRIX) || posts_here;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[s]  <= 3'd0;
        slot_clamped[s] <= 1'b0;
      end else begin
        outstanding[s] <= outstanding[s] + {2'd0, issue_here} - {2'd0, done_here};
        if (here && result_tag.writeback == WB_LINE) begin
          slot_clamped[s] <= 1'b0;
        end else if ((pu_write || pv_write) && post_clamped) begin
          slot_clamped[s] <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Post lookup request
  // -------------------------------------------------------------------------

  assign lookup_valid  = (phase == PHASE_RAYS) && step == STEP_LOOKUP && outstanding[slot] == 3'd0;
  assign lookup_row    = current_pv[13:8];
  assign lookup_column = current_pu[13:8];
  assign lookup_tag    = slot;

  // -------------------------------------------------------------------------
  // Ray table write and status
  // -------------------------------------------------------------------------

  logic line_write;
  logic column_clock;
  logic line_clock;

  assign line_write = result_valid && result_tag.writeback == WB_LINE;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (result_valid && result_tag.writeback == WB_COL),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_write),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge column_clock) begin
    column_offset <= saturate16(value);
  end

  always_ff @(posedge line_clock) begin
    rt_index    <= result_tag.ray;
    rt_line_off <= saturate16(value);
    rt_col_off  <= column_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_we          <= 1'b0;
      rt_done        <= 1'b0;
      post_clamp_inc <= 1'b0;
      look_clamp_inc <= 1'b0;
      geometry_busy  <= 1'b0;
    end else begin
      rt_we          <= line_write;
      rt_done        <= rt_we && rt_index == LAST_RAY;
      post_clamp_inc <= line_write && slot_clamped[result_tag.slot];
      look_clamp_inc <= wb_rotate && wb_row == 2'd2 && wb_column == 2'd2 && look_clamped;
      if (snap_take) begin
        geometry_busy <= 1'b1;
      end else if (rt_we && rt_index == LAST_RAY) begin
        geometry_busy <= 1'b0;
      end
    end
  end

  // Cycle counter and the count of the last line
  logic count_clock;
  logic cycles_clock;
  logic line_finished;

  assign line_finished = !snap_take && rt_we && rt_index == LAST_RAY;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (snap_take || cycle_count != 16'hFFFF || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (line_finished || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cycles_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else if (snap_take) begin
      cycle_count <= 16'd1;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      geom_cycles <= 16'd0;
    end else begin
      geom_cycles <= cycle_count;
    end
  end

  assign rt_half      = program_line[0];
  assign rt_line      = program_line;
  assign tile_active  = dem_tile_active;
  assign tile_pending = dem_tile_pending;

endmodule
