// ===========================================================================
// crossing_hold_tb.sv -- held register-port data across the clock crossing
// ===========================================================================

`timescale 1ns/1ps

module crossing_hold_tb;

  localparam int          CORE_PERIOD_PS  = 10000;
  localparam int          SEGMENTS        = 4;
  localparam int          CORE_RESET      = 8;
  localparam int          CORE_RESET_SEEN = 3;
  localparam int          PORT_RESET      = 4;
  localparam int          ACK_LIMIT       = 200;
  localparam int          MESSAGE_LIMIT   = 10;
  localparam int          REGISTERS       = 18;
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG     = 8'h10;
  localparam logic [7:0]  ADDR_LINES      = 8'h32;
  localparam logic [31:0] ID_VALUE        = 32'h4D47_4301;

  // =========================================================================
  // Clocks
  // =========================================================================

  int port_periods_ps [SEGMENTS] = '{7301, 10101, 20003, 33007};
  int port_period_ps = 7301;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD_PS / 2000.0) clk = ~clk;

  initial begin
    #3.7;
    forever begin
      #((port_period_ps / 2) / 1000.0);
      reg_clk = 1'b1;
      #((port_period_ps - port_period_ps / 2) / 1000.0);
      reg_clk = 1'b0;
    end
  end

  int unsigned cycle_count = 0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // =========================================================================
  // Design
  // =========================================================================

  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        core_rst_n;
  logic        port_rst_n;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  monoceros_pkg::config_t cfg;
  wire         commit_due;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (port_rst_n)
  );

  // LINE_COUNT follows the cycle count, so that the read value changes in
  // every clk cycle and a late or repeated capture of read_hold shows.
  reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .commit_due      (commit_due),
    .next_line       (16'd0),
    .snap_take       (1'b0),
    .att_q_w         (32'd0),
    .att_q_x         (32'd0),
    .att_q_y         (32'd0),
    .att_q_z         (32'd0),
    .bias_x          (32'd0),
    .bias_y          (32'd0),
    .bias_z          (32'd0),
    .tile_active     (1'b0),
    .tile_pending    (1'b0),
    .geometry_busy   (1'b0),
    .line_active     (1'b0),
    .geom_cycles     (16'd0),
    .lines_out       (cycle_count[15:0]),
    .lines_in        (~cycle_count[15:0]),
    .pixel_clamp_inc (1'b0),
    .post_clamp_inc  (1'b0),
    .look_clamp_inc  (1'b0),
    .tile_wait_inc   (1'b0),
    .att_applied_inc (1'b0),
    .att_late_inc    (1'b0),
    .pix_framing_inc (1'b0),
    .att_framing_inc (1'b0),
    .dem_framing_inc (1'b0),
    .mbist_start     (),
    .mbist_status    (32'd0),
    .mbist_failure   (32'd0)
  );

  // Internal signals
  wire        hold_write    = u_reg_port.hold_write;
  wire [7:0]  hold_address  = u_reg_port.hold_address;
  wire [31:0] hold_wdata    = u_reg_port.hold_wdata;
  wire        request_level = u_reg_port.request_level;
  wire        request_stage = u_reg_port.u_request_sync.metastable;
  wire        request_seen  = u_reg_port.request_seen;
  wire        access        = u_reg_port.access;
  wire        ack_level     = u_reg_port.ack_level;
  wire        ack_stage     = u_reg_port.u_ack_sync.metastable;
  wire        ack_seen      = u_reg_port.ack_seen;
  wire [31:0] read_hold     = u_reg_port.read_hold;
  wire        write_strobe  = u_reg_port.u_reg_file.write_strobe;

  // =========================================================================
  // Violations
  // =========================================================================

  typedef enum int {
    CHECK_HOLD,
    CHECK_READ,
    CHECK_STROBE,
    CHECK_VALUE,
    CHECK_HANDSHAKE
  } check_t;

  string check_names [5] = '{
    "(a) held request data",
    "(b) read_hold",
    "(c) write strobes",
    "readback",
    "handshake"
  };

  int  checks [5]     = '{default: 0};
  int  violations [5] = '{default: 0};
  bit  armed          = 1'b0;

  task automatic violation(input check_t check, input string message);
    violations[check]++;
    if (violations[check] <= MESSAGE_LIMIT) begin
      $error("%s at %0.3f ns: %s", check_names[check], $realtime, message);
    end
  endtask

  // =========================================================================
  // Attempt bookkeeping
  // =========================================================================

  // One attempt runs from the rise of reg_req to reg_ack, or to a cut by
  // reg_rst_n, after which the master repeats the access.
  bit          attempt_active = 1'b0;
  bit          attempt_write;
  logic [7:0]  attempt_address;
  logic [31:0] attempt_data;
  realtime     attempt_start;
  int unsigned attempt_start_count;
  bit          attempt_risen;
  int          attempt_strobes;
  int          attempt_strobes_after_reset;
  bit          attempt_core_reset;
  int          attempt_port_falls;

  realtime     ack_rise_time      = 0.0;
  int unsigned ack_rise_count     = 0;
  realtime     core_reset_fall    = -1.0e9;
  realtime     port_reset_fall    = -1.0e9;
  int          core_resets        = 0;
  int          port_resets        = 0;
  int          port_reset_falls   = 0;
  int          overlapping_resets = 0;
  bit          core_pulse_busy    = 1'b0;
  bit          port_pulse_busy    = 1'b0;
  int          stray_strobes      = 0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_count = cycle_count;
  end

  // =========================================================================
  // Values before each clock edge
  // =========================================================================

  // Both samplers run before the edge's own register updates, so they read
  // what the registers of either domain sample at that edge.
  realtime     core_edge_time = -1.0;
  realtime     port_edge_time = -1.0;
  logic        edge_request_level;
  logic        edge_request_stage;
  logic        edge_request_seen;
  logic        edge_ack_level;
  logic        edge_ack_stage;
  logic        edge_ack_seen;

  bit          request_tracked = 1'b0;
  logic        risen_write;
  logic [7:0]  risen_address;
  logic [31:0] risen_wdata;
  bit          window_tracked  = 1'b0;
  logic [31:0] window_value;
  logic [31:0] last_window_value;

  task automatic sample_levels();
    edge_request_level = request_level;
    edge_request_stage = request_stage;
    edge_request_seen  = request_seen;
    edge_ack_level     = ack_level;
    edge_ack_stage     = ack_stage;
    edge_ack_seen      = ack_seen;
  endtask

  // Held request as it stood when request_level rose
  task automatic track_request();
    if (!request_level) begin
      request_tracked = 1'b0;
    end else if (!request_tracked) begin
      request_tracked = 1'b1;
      risen_write     = hold_write;
      risen_address   = hold_address;
      risen_wdata     = hold_wdata;
      if (armed) begin
        checks[CHECK_HOLD]++;
        a_request_captured: assert (attempt_active && reg_req && hold_write === attempt_write && hold_address === attempt_address && hold_wdata === attempt_data)
          else violation(CHECK_HOLD, $sformatf("request_level high with write %b address %02h data %08h, master requests write %b address %02h data %08h (active %b)",
                                               hold_write, hold_address, hold_wdata, attempt_write, attempt_address, attempt_data, attempt_active));
      end
      if (attempt_active) attempt_risen = 1'b1;
    end
  endtask

  // read_hold from the rise of ack_level until ack_seen has fallen again.
  // The window also closes when ack_level falls before reg_clk has taken it.
  task automatic track_read_window();
    if (!(ack_level | ack_stage | ack_seen)) begin
      window_tracked = 1'b0;
    end else if (!window_tracked) begin
      window_tracked    = 1'b1;
      window_value      = read_hold;
      last_window_value = read_hold;
    end else if (armed) begin
      checks[CHECK_READ]++;
      b_read_window: assert (read_hold === window_value)
        else violation(CHECK_READ, $sformatf("read_hold changed from %08h to %08h inside the acknowledge window (ack_level %b, stage %b, ack_seen %b)",
                                             window_value, read_hold, ack_level, ack_stage, ack_seen));
    end
  endtask

  always @(posedge clk) begin
    core_edge_time = $realtime;
    sample_levels();
    track_request();
    track_read_window();

    // Held data used by the core
    if (armed && core_rst_n && access === 1'b1) begin
      checks[CHECK_HOLD]++;
      a_access_data: assert (hold_write === risen_write && hold_address === risen_address && hold_wdata === risen_wdata)
        else violation(CHECK_HOLD, $sformatf("access with write %b address %02h data %08h, held at the request write %b address %02h data %08h",
                                             hold_write, hold_address, hold_wdata, risen_write, risen_address, risen_wdata));
    end

    // Write strobes
    if (armed && core_rst_n && write_strobe === 1'b1) begin
      if (attempt_active && attempt_risen) begin
        attempt_strobes++;
        attempt_strobes_after_reset++;
      end else begin
        stray_strobes++;
        checks[CHECK_STROBE]++;
        c_stray_strobe: assert ($realtime - port_reset_fall <= 3.0 * CORE_PERIOD_PS / 1000.0)
          else violation(CHECK_STROBE, $sformatf("write strobe to %02h outside any request", hold_address));
      end
    end
  end

  always @(posedge reg_clk) begin
    port_edge_time = $realtime;
    sample_levels();
    track_request();
    track_read_window();
  end

  // =========================================================================
  // Assertion (a): held request data change only while the core is idle
  // =========================================================================

  realtime hold_change_time = -1.0;
  int      hold_changes     = 0;

  always @(hold_write or hold_address or hold_wdata) begin
    if (armed && $realtime != hold_change_time) begin
      hold_change_time = $realtime;
      hold_changes++;
      checks[CHECK_HOLD]++;
      a_hold_at_edge: assert (port_edge_time == $realtime)
        else violation(CHECK_HOLD, "held request data changed away from a reg_clk edge");
      checks[CHECK_HOLD]++;
      a_hold_quiet: assert (port_edge_time != $realtime || !(edge_request_level | edge_request_stage | edge_request_seen | edge_ack_level | edge_ack_stage | edge_ack_seen))
        else violation(CHECK_HOLD, $sformatf("held request data changed to write %b address %02h data %08h with request_level %b, stage %b, request_seen %b, ack_level %b, stage %b, ack_seen %b",
                                             hold_write, hold_address, hold_wdata, edge_request_level, edge_request_stage, edge_request_seen,
                                             edge_ack_level, edge_ack_stage, edge_ack_seen));
    end
  end

  // A repeated request carries the same data and changes nothing above, so
  // the rise of the request level is held to the same rule.
  always @(posedge request_level) begin
    if (armed) begin
      checks[CHECK_HOLD]++;
      a_request_quiet: assert (port_edge_time == $realtime && !(edge_request_stage | edge_request_seen | edge_ack_level | edge_ack_stage | edge_ack_seen))
        else violation(CHECK_HOLD, $sformatf("request_level rose for address %02h with stage %b, request_seen %b, ack_level %b, stage %b, ack_seen %b",
                                             hold_address, edge_request_stage, edge_request_seen, edge_ack_level, edge_ack_stage, edge_ack_seen));
    end
  end

  // =========================================================================
  // Assertion (b): read_hold changes only while reg_clk cannot take it
  // =========================================================================

  realtime read_change_time = -1.0;
  int      read_changes     = 0;

  always @(read_hold) begin
    if (armed && $realtime != read_change_time) begin
      read_change_time = $realtime;
      read_changes++;
      checks[CHECK_READ]++;
      b_read_at_edge: assert (core_edge_time == $realtime)
        else violation(CHECK_READ, "read_hold changed away from a clk edge");
      checks[CHECK_READ]++;
      b_read_quiet: assert (core_edge_time != $realtime || !(edge_ack_level | edge_ack_stage | edge_ack_seen))
        else violation(CHECK_READ, $sformatf("read_hold changed to %08h with ack_level %b before the edge, stage %b, ack_seen %b",
                                             read_hold, edge_ack_level, edge_ack_stage, edge_ack_seen));
    end
  end

  // =========================================================================
  // Register model
  // =========================================================================

  // A register whose last write met a core reset near its acknowledge holds
  // either value until a read settles it.
  logic [31:0] model_value  [REGISTERS];
  logic [31:0] model_other  [REGISTERS];
  bit          model_either [REGISTERS];
  logic [31:0] saved_value  [REGISTERS];
  logic [31:0] saved_other  [REGISTERS];
  bit          saved_either [REGISTERS];

  task automatic clear_model();
    for (int i = 0; i < REGISTERS; i++) begin
      saved_value[i]  = model_value[i];
      saved_other[i]  = model_other[i];
      saved_either[i] = model_either[i];
      model_value[i]  = '0;
      model_other[i]  = '0;
      model_either[i] = 1'b0;
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic core_reset_pulse(input int delay_ps, input bit shortest);
    int length_ps;

    #(delay_ps / 1000.0);
    core_pulse_busy = 1'b1;
    rst_n = 1'b0;
    core_resets++;
    core_reset_fall = $realtime;
    clear_model();
    if (port_pulse_busy) overlapping_resets++;
    if (attempt_active) begin
      attempt_core_reset          = 1'b1;
      attempt_strobes_after_reset = 0;
    end

    // Eight clk cycles, and three reg_clk cycles so that the port sees it
    length_ps = CORE_RESET * CORE_PERIOD_PS;
    if (CORE_RESET_SEEN * port_period_ps > length_ps) length_ps = CORE_RESET_SEEN * port_period_ps;
    if (!shortest) length_ps += $urandom_range(2 * port_period_ps, 1);
    #(length_ps / 1000.0);
    rst_n = 1'b1;
    core_pulse_busy = 1'b0;
  endtask

  task automatic port_reset_pulse(input int delay_ps, input bit shortest);
    int length_ps;

    #(delay_ps / 1000.0);
    port_pulse_busy = 1'b1;
    reg_rst_n = 1'b0;
    port_resets++;
    port_reset_falls++;
    port_reset_fall = $realtime;
    if (core_pulse_busy) overlapping_resets++;

    length_ps = PORT_RESET * port_period_ps;
    if (!shortest) length_ps += $urandom_range(2 * port_period_ps, 1);
    #(length_ps / 1000.0);
    reg_rst_n = 1'b1;
    port_pulse_busy = 1'b0;
  endtask

  // =========================================================================
  // Master
  // =========================================================================

  int accesses            = 0;
  int writes              = 0;
  int reads               = 0;
  int cut_attempts        = 0;
  int first_cycle_repeats = 0;
  int core_met            = 0;
  int either_writes       = 0;
  int writes_after_reset  = 0;
  bit hung                = 1'b0;
  int core_reset_rate     = 40;
  int port_reset_rate     = 40;

  // The master acts on the falling edge of reg_clk and drives random values
  // on the request lines in every cycle in which reg_req is low.
  task automatic idle_cycle();
    @(negedge reg_clk);
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic check_completion(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          near_reset;
    bit          accepted;
    int          index;

    value      = reg_rdata;
    near_reset = attempt_core_reset && ack_rise_time - core_reset_fall <= 4.0 * port_period_ps / 1000.0;

    // Write strobes of the attempt
    checks[CHECK_STROBE]++;
    if (!write) begin
      c_read_strobes: assert (attempt_strobes == 0)
        else violation(CHECK_STROBE, $sformatf("read of %02h wrote the register file %0d times", address, attempt_strobes));
    end else if (!attempt_core_reset) begin
      c_write_strobes: assert (attempt_strobes == 1)
        else violation(CHECK_STROBE, $sformatf("write of %02h wrote the register file %0d times", address, attempt_strobes));
    end else if (ack_rise_time < core_reset_fall || near_reset) begin
      c_write_strobes_reset: assert (attempt_strobes_after_reset <= 1)
        else violation(CHECK_STROBE, $sformatf("write of %02h wrote the register file %0d times after the core reset", address, attempt_strobes_after_reset));
    end else begin
      writes_after_reset++;
      c_write_strobes_repeat: assert (attempt_strobes_after_reset == 1)
        else violation(CHECK_STROBE, $sformatf("write of %02h acknowledged %0.3f ns after the core reset wrote %0d times after it",
                                               address, ack_rise_time - core_reset_fall, attempt_strobes_after_reset));
    end

    // Read data as held at the acknowledge
    checks[CHECK_READ]++;
    b_read_delivered: assert (value === last_window_value)
      else violation(CHECK_READ, $sformatf("reg_rdata %08h at reg_ack, read_hold at the acknowledge %08h", value, last_window_value));

    if (attempt_core_reset) core_met++;
    index = int'(address) - int'(ADDR_CONFIG);

    // Writes
    if (write) begin
      if (index >= 0 && index < REGISTERS && ack_rise_time >= core_reset_fall) begin
        if (near_reset) begin
          model_value[index]  = data;
          model_other[index]  = '0;
          model_either[index] = 1'b1;
          either_writes++;
        end else begin
          model_value[index]  = data;
          model_either[index] = 1'b0;
        end
      end
      return;
    end

    // Reads
    checks[CHECK_VALUE]++;
    if (index >= 0 && index < REGISTERS) begin
      accepted = value === model_value[index] || (model_either[index] && value === model_other[index]);
      if (accepted) begin
        model_value[index]  = value;
        model_either[index] = 1'b0;
      end else if (attempt_core_reset) begin
        accepted = value === saved_value[index] || (saved_either[index] && value === saved_other[index]);
      end
      readback: assert (accepted)
        else violation(CHECK_VALUE, $sformatf("read of %02h gave %08h, expected %08h%s", address, value, model_value[index],
                                              model_either[index] ? $sformatf(" or %08h", model_other[index]) : ""));
    end else if (address == ADDR_LINES) begin
      readback_lines: assert (value[31:16] === ~value[15:0] && 16'(value[15:0] - attempt_start_count[15:0]) <= 16'(ack_rise_count - attempt_start_count))
        else violation(CHECK_VALUE, $sformatf("read of LINE_COUNT gave %08h, cycles %0d to %0d", value, attempt_start_count, ack_rise_count));
    end else if (address == ADDR_ID) begin
      readback_id: assert (value === ID_VALUE)
        else violation(CHECK_VALUE, $sformatf("read of ID gave %08h", value));
    end else begin
      readback_unmapped: assert (value === '0)
        else violation(CHECK_VALUE, $sformatf("read of unmapped %02h gave %08h", address, value));
    end
  endtask

  task automatic run_access(input bit write, input logic [7:0] address, input logic [31:0] data, input int segment_period_ps);
    bit done = 1'b0;
    int wait_cycles;
    int gap;

    while (!done) begin
      // Phase B
      reg_write                   = write;
      reg_addr                    = address;
      reg_wdata                   = data;
      reg_req                     = 1'b1;
      attempt_write               = write;
      attempt_address             = address;
      attempt_data                = data;
      attempt_start               = $realtime;
      attempt_start_count         = cycle_count;
      attempt_risen               = 1'b0;
      attempt_strobes             = 0;
      attempt_strobes_after_reset = 0;
      attempt_core_reset          = !rst_n;
      attempt_port_falls          = port_reset_falls;
      attempt_active              = 1'b1;

      // Reset in the middle of the access
      if (!core_pulse_busy && $urandom_range(core_reset_rate - 1) == 0) begin
        fork
          core_reset_pulse($urandom_range(40000 + 10 * segment_period_ps), $urandom_range(1));
        join_none
      end
      if (!port_pulse_busy && $urandom_range(port_reset_rate - 1) == 0) begin
        fork
          port_reset_pulse($urandom_range(40000 + 10 * segment_period_ps), $urandom_range(1));
        join_none
      end

      // Phase C, or a cut by reg_rst_n
      wait_cycles = 0;
      forever begin
        @(negedge reg_clk);
        if (port_reset_falls != attempt_port_falls || reg_ack === 1'b1) break;
        wait_cycles++;
        if (wait_cycles > ACK_LIMIT) break;
      end

      if (port_reset_falls != attempt_port_falls) begin
        attempt_active = 1'b0;
        reg_req = 1'b0;
        cut_attempts++;
        gap = $urandom_range(2);
        if ($urandom_range(1)) begin
          while (!reg_rst_n) idle_cycle();
          if (gap == 0) first_cycle_repeats++;
        end
        repeat (gap) idle_cycle();
        continue;
      end

      if (wait_cycles > ACK_LIMIT) begin
        checks[CHECK_HANDSHAKE]++;
        violation(CHECK_HANDSHAKE, $sformatf("no reg_ack within %0d reg_clk cycles for %s of %02h", ACK_LIMIT, write ? "write" : "read", address));
        hung = 1'b1;
        return;
      end

      checks[CHECK_HANDSHAKE]++;
      check_completion(write, address, data);
      attempt_active = 1'b0;
      done = 1'b1;
    end

    // Phases D and E
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
    wait_cycles = 0;
    do begin
      idle_cycle();
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles <= ACK_LIMIT);
    checks[CHECK_HANDSHAKE]++;
    d_ack_falls: assert (reg_ack === 1'b0)
      else violation(CHECK_HANDSHAKE, "reg_ack stayed high after reg_req fell");

    accesses++;
    if (write) writes++;
    else reads++;
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    automatic int seed        = 1;
    automatic int per_segment = 800;
    automatic int override_ps = 0;
    automatic int segments    = SEGMENTS;
    int           first_access;
    int           choice;
    bit           write;
    logic [7:0]   address;
    logic [31:0]  data;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", per_segment));
    void'($value$plusargs("core_reset_rate=%d", core_reset_rate));
    void'($value$plusargs("port_reset_rate=%d", port_reset_rate));
    if ($value$plusargs("port_ps=%d", override_ps)) begin
      port_periods_ps[0] = override_ps;
      segments = 1;
    end
    void'($urandom(seed));
    port_period_ps = port_periods_ps[0];

    // Both resets at their minimum length from power-up
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(CORE_RESET * CORE_PERIOD_PS / 1000.0 + PORT_RESET * port_period_ps / 1000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int i = 0; i < REGISTERS; i++) begin
      model_value[i]  = '0;
      model_other[i]  = '0;
      model_either[i] = 1'b0;
    end
    repeat (4) idle_cycle();
    armed = 1'b1;

    for (int segment = 0; segment < segments && !hung; segment++) begin
      port_period_ps = port_periods_ps[segment];
      first_access = accesses;
      repeat (3) idle_cycle();

      for (int n = 0; n < per_segment && !hung; n++) begin
        choice = $urandom_range(99);
        data   = $urandom;
        if (choice < 40) begin
          write   = 1'b1;
          address = ADDR_CONFIG + 8'($urandom_range(REGISTERS - 1));
        end else if (choice < 70) begin
          write   = 1'b0;
          address = ADDR_CONFIG + 8'($urandom_range(REGISTERS - 1));
        end else if (choice < 85) begin
          write   = 1'b0;
          address = ADDR_LINES;
        end else if (choice < 90) begin
          write   = 1'b0;
          address = ADDR_ID;
        end else begin
          write   = choice < 95;
          address = 8'($urandom_range(8'hFF, 8'h40));
        end
        run_access(write, address, data, port_period_ps);

        // Gap, often none
        if ($urandom_range(2) != 0) repeat ($urandom_range(3, 1)) idle_cycle();
      end

      // Wait out a reset still under way before the next period
      while (core_pulse_busy || port_pulse_busy) idle_cycle();
      $display("reg_clk %0d.%03d ns: %0d accesses, %0d core resets, %0d port resets and %0d violations so far",
               port_period_ps / 1000, port_period_ps % 1000, accesses - first_access, core_resets, port_resets, violations.sum());
    end

    repeat (8) idle_cycle();
    report_result();
    $finish;
  end

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  task automatic report_result();
    int total_checks = 0;
    int total_violations = 0;

    for (int i = 0; i < 5; i++) begin
      total_checks += checks[i];
      total_violations += violations[i];
      $display("%s %8d checks %6d violations", pad(check_names[i], 22), checks[i], violations[i]);
    end
    $display("held data changes %0d, read_hold changes %0d", hold_changes, read_changes);
    $display("accesses across a core reset %0d, writes executed once after it %0d, writes left open %0d",
             core_met, writes_after_reset, either_writes);
    $display("attempts cut by reg_rst_n %0d, repeated in the first cycle after it %0d, strobes after a cut %0d, resets overlapping %0d",
             cut_attempts, first_cycle_repeats, stray_strobes, overlapping_resets);

    if (total_violations != 0 || hung || accesses == 0) begin
      $error("CROSSING FAIL: %0d violations in %0d accesses (%0d writes, %0d reads), %0d checks", total_violations, accesses, writes, reads, total_checks);
    end else begin
      $display("CROSSING PASS: %0d accesses (%0d writes, %0d reads), %0d core resets, %0d port resets, %0d checks",
               accesses, writes, reads, core_resets, port_resets, total_checks);
    end
  endtask

  // Watchdog
  initial begin
    #5ms;
    $error("CROSSING FAIL: time limit reached after %0d accesses", accesses);
    $finish;
  end

endmodule
