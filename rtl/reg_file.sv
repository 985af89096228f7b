// ===========================================================================
// reg_file.sv -- configuration, commit and status registers
// ===========================================================================

module reg_file
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_strobe,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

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
  // Addresses
  // =========================================================================

  localparam int          CONFIG_WORDS  = 18;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG   = 8'h10;
  localparam logic [7:0]  ADDR_COMMIT   = 8'h22;
  localparam logic [7:0]  ADDR_STATUS   = 8'h30;
  localparam logic [7:0]  ADDR_APPLIED  = 8'h31;
  localparam logic [7:0]  ADDR_LINES    = 8'h32;
  localparam logic [7:0]  ADDR_GEOM     = 8'h33;
  localparam logic [7:0]  ADDR_CLAMP    = 8'h34;
  localparam logic [7:0]  ADDR_ATT      = 8'h35;
  localparam logic [7:0]  ADDR_WAIT     = 8'h36;
  localparam logic [7:0]  ADDR_SNAPSHOT = 8'h37;
  localparam logic [7:0]  ADDR_FRAMING  = 8'h38;
  localparam logic [7:0]  ADDR_ATT_W    = 8'h39;
  localparam logic [7:0]  ADDR_ATT_X    = 8'h3A;
  localparam logic [7:0]  ADDR_ATT_Y    = 8'h3B;
  localparam logic [7:0]  ADDR_ATT_Z    = 8'h3C;
  localparam logic [7:0]  ADDR_BIAS_X   = 8'h3D;
  localparam logic [7:0]  ADDR_BIAS_Y   = 8'h3E;
  localparam logic [7:0]  ADDR_BIAS_Z   = 8'h3F;
  localparam logic [7:0]  ADDR_MBIST_CONTROL = 8'h44;
  localparam logic [7:0]  ADDR_MBIST_STATUS  = 8'h45;
  localparam logic [7:0]  ADDR_MBIST_FAIL    = 8'h46;
  localparam logic [23:0] ID_BASE       = 24'h4D_4743;
  localparam logic [31:0] MBIST_KEY     = 32'h4D42_0001;

  // =========================================================================
  // Commit
  // =========================================================================

  logic        commit_pending;
  logic [15:0] commit_line;
  logic        write_dropped;
  logic [15:0] applied_line;
  logic        configuration_write;
  logic        apply;

  assign configuration_write = write_strobe & (address >= ADDR_CONFIG) & (address <= ADDR_COMMIT);
  assign commit_due = commit_pending & precedes_or_equals(commit_line, next_line);
  assign apply = snap_take & commit_due;

  logic        commit_write;
  logic        commit_clock;
  logic        applied_clock;

  assign commit_write = write_strobe & (address == ADDR_COMMIT) & (~commit_pending | apply);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      // A snapshot acts first, so a write in the cycle that applies the
      // pending commit already finds it applied.
      if (configuration_write & commit_pending & ~apply) begin
        write_dropped <= 1'b1;
      end

      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (apply) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Gates stay open during reset so that a reset from time zero reaches
  // the gated flops in simulation.
  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (applied_clock)
  );

  always_ff @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      commit_line <= '0;
    end else begin
      commit_line <= write_data[15:0];
    end
  end

  always_ff @(posedge applied_clock or negedge rst_n) begin
    if (!rst_n) begin
      applied_line <= '0;
    end else begin
      applied_line <= next_line;
    end
  end

  // =========================================================================
  // Memory self-test start
  // =========================================================================

  // The request is registered so that the sequencer judges it from core
  // flip-flops alone, not from the held data of the crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_strobe & (address == ADDR_MBIST_CONTROL) & (write_data == MBIST_KEY);
    end
  end

  // =========================================================================
  // Shadow and active configuration sets
  // =========================================================================

  logic [31:0] shadow [CONFIG_WORDS];
  logic [31:0] active [CONFIG_WORDS];
  logic [CONFIG_WORDS-1:0] shadow_clock;
  logic        active_clock;

  for (genvar i = 0; i < CONFIG_WORDS; i++) begin : g_shadow
    logic shadow_enable;

    assign shadow_enable = write_strobe & (~commit_pending | apply) & (address == ADDR_CONFIG + 8'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_enable | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clock[i])
    );

    always_ff @(posedge shadow_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        shadow[i] <= '0;
      end else begin
        shadow[i] <= write_data;
      end
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        active[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        active[i] <= shadow[i];
      end
    end
  end

  assign cfg.look_x0    = active[0];
  assign cfg.look_y0    = active[1];
  assign cfg.look_z0    = active[2];
  assign cfg.look_dx    = active[3];
  assign cfg.look_dy    = active[4];
  assign cfg.look_dz    = active[5];
  assign cfg.pos_x      = active[6];
  assign cfg.pos_y      = active[7];
  assign cfg.vel_x      = active[8];
  assign cfg.vel_y      = active[9];
  assign cfg.altitude   = active[10];
  assign cfg.nom_x0     = active[11];
  assign cfg.nom_dx     = active[12];
  assign cfg.inv_gsd_x  = active[13];
  assign cfg.inv_gsd_y  = active[14];
  assign cfg.post_scale = active[15];
  assign cfg.gain_att   = active[16];
  assign cfg.gain_bias  = active[17];

  // =========================================================================
  // Snapshot and bias capture
  // =========================================================================

  logic [15:0] snapshot_line;
  logic [31:0] snapshot_q [4];
  logic [31:0] bias_applied [3];
  logic        snapshot_clock;
  logic        bias_clock;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snap_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (att_applied_inc | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bias_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_line <= 16'hFFFF;
      for (int i = 0; i < 4; i++) begin
        snapshot_q[i] <= '0;
      end
    end else begin
      snapshot_line <= next_line;
      snapshot_q[0] <= att_q_w;
      snapshot_q[1] <= att_q_x;
      snapshot_q[2] <= att_q_y;
      snapshot_q[3] <= att_q_z;
    end
  end

  always_ff @(posedge bias_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        bias_applied[i] <= '0;
      end
    end else begin
      bias_applied[0] <= bias_x;
      bias_applied[1] <= bias_y;
      bias_applied[2] <= bias_z;
    end
  end

  // =========================================================================
  // Saturating counters
  // =========================================================================

  logic [15:0] pixel_clamp_count;
  logic [15:0] post_clamp_count;
  logic [15:0] look_clamp_count;
  logic [15:0] tile_wait_count;
  logic [15:0] applied_count;
  logic [15:0] late_count;
  logic [7:0]  pix_framing_count;
  logic [7:0]  att_framing_count;
  logic [7:0]  dem_framing_count;
  logic [15:0] geom_cycles_max;

  logic [9:0] count_enable;
  logic [9:0] count_clock;

  assign count_enable[0] = pixel_clamp_inc & ~&pixel_clamp_count;
  assign count_enable[1] = post_clamp_inc & ~&post_clamp_count;
  assign count_enable[2] = look_clamp_inc & ~&look_clamp_count;
  assign count_enable[3] = tile_wait_inc & ~&tile_wait_count;
  assign count_enable[4] = att_applied_inc & ~&applied_count;
  assign count_enable[5] = att_late_inc & ~&late_count;
  assign count_enable[6] = pix_framing_inc & ~&pix_framing_count;
  assign count_enable[7] = att_framing_inc & ~&att_framing_count;
  assign count_enable[8] = dem_framing_inc & ~&dem_framing_count;
  assign count_enable[9] = geom_cycles > geom_cycles_max;

  for (genvar i = 0; i < 10; i++) begin : g_count_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clock[i])
    );
  end

  always_ff @(posedge count_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      pixel_clamp_count <= '0;
    end else begin
      pixel_clamp_count <= pixel_clamp_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      post_clamp_count <= '0;
    end else begin
      post_clamp_count <= post_clamp_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      look_clamp_count <= '0;
    end else begin
      look_clamp_count <= look_clamp_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      tile_wait_count <= '0;
    end else begin
      tile_wait_count <= tile_wait_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      applied_count <= '0;
    end else begin
      applied_count <= applied_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else begin
      late_count <= late_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      pix_framing_count <= '0;
    end else begin
      pix_framing_count <= pix_framing_count + 8'd1;
    end
  end

  always_ff @(posedge count_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      att_framing_count <= '0;
    end else begin
      att_framing_count <= att_framing_count + 8'd1;
    end
  end

  always_ff @(posedge count_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      dem_framing_count <= '0;
    end else begin
      dem_framing_count <= dem_framing_count + 8'd1;
    end
  end

  always_ff @(posedge count_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      geom_cycles_max <= '0;
    end else begin
      geom_cycles_max <= geom_cycles;
    end
  end

  // =========================================================================
  // Read mux
  // =========================================================================

  // ID's low byte is the metal revision of the base layers.
  logic [7:0] revision;

  revision_cells u_revision (
    .revision (revision)
  );

  // The largest count is registered a cycle after the last one, so a read in
  // that cycle takes the larger of the two.
  logic [15:0] geom_cycles_largest;

  assign geom_cycles_largest = (geom_cycles > geom_cycles_max) ? geom_cycles : geom_cycles_max;

  always_comb begin
    case (address)
      ADDR_ID:       read_data = {ID_BASE, revision};
      ADDR_STATUS:   read_data = {26'd0, line_active, geometry_busy, tile_pending, tile_active, write_dropped, commit_pending};
      ADDR_APPLIED:  read_data = {16'd0, applied_line};
      ADDR_LINES:    read_data = {lines_in, lines_out};
      ADDR_GEOM:     read_data = {geom_cycles_largest, geom_cycles};
      ADDR_CLAMP:    read_data = {post_clamp_count, pixel_clamp_count};
      ADDR_ATT:      read_data = {late_count, applied_count};
      ADDR_WAIT:     read_data = {look_clamp_count, tile_wait_count};
      ADDR_SNAPSHOT: read_data = {16'd0, snapshot_line};
      ADDR_FRAMING:  read_data = {8'd0, dem_framing_count, att_framing_count, pix_framing_count};
      ADDR_ATT_W:    read_data = snapshot_q[0];
      ADDR_ATT_X:    read_data = snapshot_q[1];
      ADDR_ATT_Y:    read_data = snapshot_q[2];
      ADDR_ATT_Z:    read_data = snapshot_q[3];
      ADDR_BIAS_X:   read_data = bias_applied[0];
      ADDR_BIAS_Y:   read_data = bias_applied[1];
      ADDR_BIAS_Z:   read_data = bias_applied[2];
      ADDR_MBIST_STATUS: read_data = mbist_status;
      ADDR_MBIST_FAIL:   read_data = mbist_failure;
      default:       read_data = '0;
    endcase

    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (address == ADDR_CONFIG + 8'(i)) begin
        read_data = shadow[i];
      end
    end
  end

endmodule
