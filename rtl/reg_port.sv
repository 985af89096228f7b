// ===========================================================================
// reg_port.sv -- register port handshake and clock crossing
// ===========================================================================

module reg_port
  import monoceros_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output config_t     cfg,
  output logic        commit_due,
  input  logic [15:0] next_line,
  input  logic        snap_take,

  input  logic [31:0] att_q_w,
  input  logic [31:0] att_q_x,
  input  logic [31:0] att_q_y,
  input  logic [31:0] att_q_z,
  input  logic [31:0] bias_x,
  input  logic [31:0] bias_y,
  input  logic [31:0] bias_z,

  input  logic        tile_active,
  input  logic        tile_pending,
  input  logic        geometry_busy,
  input  logic        line_active,
  input  logic [15:0] geom_cycles,
  input  logic [15:0] lines_out,
  input  logic [15:0] lines_in,

  input  logic        pixel_clamp_inc,
  input  logic        post_clamp_inc,
  input  logic        look_clamp_inc,
  input  logic        tile_wait_inc,
  input  logic        att_applied_inc,
  input  logic        att_late_inc,
  input  logic        pix_framing_inc,
  input  logic        att_framing_inc,
  input  logic        dem_framing_inc,

  output logic        mbist_start,
  input  logic [31:0] mbist_status,
  input  logic [31:0] mbist_failure
);

  // =========================================================================
  // reg_clk side
  // =========================================================================

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RELEASE,
    PORT_CONFIRM,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        core_alive_seen;
  logic [31:0] read_hold;
  logic        ack_level;
  logic        core_alive;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  sync_2ff u_alive_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_alive),
    .q     (core_alive_seen)
  );

  // Holding registers have no reset. They change only in PORT_IDLE, while
  // the request level is low and the core acknowledge has been seen low.
  always_ff @(posedge reg_clk) begin
    if ((port_state == PORT_IDLE) & reg_req & ~ack_seen) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req & ~ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end

        PORT_REQUEST: begin
          if (ack_seen) begin
            reg_rdata <= read_hold;
            request_level <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end

        PORT_RELEASE: begin
          if (~ack_seen) begin
            port_state <= PORT_CONFIRM;
          end
        end

        // A core reset also drops the acknowledge. If the core was seen in
        // reset, the access is requested again so that it executes once after
        // the release.
        PORT_CONFIRM: begin
          if (~core_alive_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_REQUEST;
          end else begin
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end

        PORT_DONE: begin
          if (~reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // =========================================================================
  // clk side
  // =========================================================================

  logic        request_seen;
  logic        access;
  logic [31:0] read_value;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign access = request_seen & ~ack_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (access) begin
        ack_level <= 1'b1;
      end else if (~request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Read data holding register, qualified by the acknowledge level
  logic read_hold_clock;

  clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clock)
  );

  always_ff @(posedge read_hold_clock) begin
    read_hold <= read_value;
  end

  reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_strobe    (access & hold_write),
    .address         (hold_address),
    .write_data      (hold_wdata),
    .read_data       (read_value),
    .cfg             (cfg),
    .commit_due      (commit_due),
    .next_line       (next_line),
    .snap_take       (snap_take),
    .att_q_w         (att_q_w),
    .att_q_x         (att_q_x),
    .att_q_y         (att_q_y),
    .att_q_z         (att_q_z),
    .bias_x          (bias_x),
    .bias_y          (bias_y),
    .bias_z          (bias_z),
    .tile_active     (tile_active),
    .tile_pending    (tile_pending),
    .geometry_busy   (geometry_busy),
    .line_active     (line_active),
    .geom_cycles     (geom_cycles),
    .lines_out       (lines_out),
    .lines_in        (lines_in),
    .pixel_clamp_inc (pixel_clamp_inc),
    .post_clamp_inc  (post_clamp_inc),
    .look_clamp_inc  (look_clamp_inc),
    .tile_wait_inc   (tile_wait_inc),
    .att_applied_inc (att_applied_inc),
    .att_late_inc    (att_late_inc),
    .pix_framing_inc (pix_framing_inc),
    .att_framing_inc (att_framing_inc),
    .dem_framing_inc (dem_framing_inc),
    .mbist_start     (mbist_start),
    .mbist_status    (mbist_status),
    .mbist_failure   (mbist_failure)
  );

endmodule
