// ===========================================================================
// mbist_power_tb.sv -- one memory self-test for its activity
// ===========================================================================

`timescale 1ns/1ps

module mbist_power_tb;

  localparam real         CORE_PERIOD = 10.0;
  localparam real         PORT_PERIOD = 20.0;
  localparam real         PORT_OFFSET = 3.7;
  localparam int          TEST_CYCLES = 22_535;
  localparam int          ACK_LIMIT   = 64;
  localparam real         TIME_LIMIT  = 400_000.0;

  localparam logic [7:0]  ADDR_CONTROL = 8'h44;
  localparam logic [7:0]  ADDR_STATUS  = 8'h45;
  localparam logic [7:0]  ADDR_FAIL    = 8'h46;
  localparam logic [31:0] START_KEY    = 32'h4D42_0001;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PORT_OFFSET);
    forever #(PORT_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #1.0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(CORE_PERIOD / 4.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  end

  // =========================================================================
  // Block, with the pixel, attitude and DEM sources idle
  // =========================================================================

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         pix_in_ready;
  wire         pix_out_valid;
  wire  [63:0] pix_out_data;
  wire         pix_out_sol;
  wire         pix_out_block;
  wire         att_ready;
  wire         dem_ready;
  wire  [7:0]  scan_out;

  monoceros_gc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (64'd0),
    .pix_in_sol    (1'b0),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (1'b1),
    .pix_out_data  (pix_out_data),
    .pix_out_sol   (pix_out_sol),
    .pix_out_block (pix_out_block),
    .att_valid     (1'b0),
    .att_ready     (att_ready),
    .att_data      (32'd0),
    .att_start     (1'b0),
    .dem_valid     (1'b0),
    .dem_ready     (dem_ready),
    .dem_data      (64'd0),
    .dem_start     (1'b0),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Activity record
  // =========================================================================

  // The record always starts at time zero. A run given +stop_ns ends there,
  // so that two runs cut at the window's edges give the window by their
  // difference.
  string activity_file;
  real   stop_ns;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("MBIST POWER stopped at %.3f ns", $realtime);
      $finish;
    end
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "MBIST POWER FAIL: time limit of %0.0f ns", TIME_LIMIT);
  end

  // =========================================================================
  // Register master
  // =========================================================================

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > ACK_LIMIT) $fatal(1, "MBIST POWER FAIL: no reg_ack at 0x%02h", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req   = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > ACK_LIMIT) $fatal(1, "MBIST POWER FAIL: reg_ack stays high at 0x%02h", address);
    end while (reg_ack !== 1'b0);
  endtask

  // =========================================================================
  // Window
  // =========================================================================

  // Both ready outputs are sampled in mid-cycle. The window runs from a
  // quarter period before the edge at which they fall to a quarter period
  // before the edge at which they rise, so it holds the transitions of every
  // test cycle and of no other.
  bit  armed        = 1'b0;
  real window_start = -1.0;
  real window_end   = -1.0;
  int  low_cycles   = 0;
  int  split_cycles = 0;

  always @(negedge clk) begin
    if (armed && window_end < 0.0) begin
      if (pix_in_ready !== dem_ready) split_cycles++;
      if (pix_in_ready === 1'b0) begin
        if (window_start < 0.0) window_start = $realtime - 0.75 * CORE_PERIOD;
        low_cycles++;
      end else if (window_start >= 0.0) begin
        window_end = $realtime - 0.75 * CORE_PERIOD;
      end
    end
  end

  // =========================================================================
  // Test
  // =========================================================================

  logic [31:0] status;
  logic [31:0] failure;
  logic [31:0] ignored;
  int          errors = 0;

  initial begin
    @(posedge rst_n);
    wait (pix_in_ready === 1'b1 && dem_ready === 1'b1);
    @(negedge clk);
    armed = 1'b1;
    register_access(1'b1, ADDR_CONTROL, START_KEY, ignored);

    wait (window_end >= 0.0);
    repeat (4) @(posedge clk);
    register_access(1'b0, ADDR_STATUS, '0, status);
    register_access(1'b0, ADDR_FAIL, '0, failure);

    $display("MBIST POWER window %.3f ns to %.3f ns, %0d cycles with both ready outputs low",
             window_start, window_end, low_cycles);
    $display("MBIST POWER status 0x%08h, first failure 0x%08h", status, failure);
    if (low_cycles != TEST_CYCLES) begin
      $display("ERROR: the ready outputs were low for %0d cycles, not %0d", low_cycles, TEST_CYCLES);
      errors++;
    end
    if (split_cycles != 0) begin
      $display("ERROR: pix_in_ready and dem_ready differed in %0d cycles", split_cycles);
      errors++;
    end
    if (status !== 32'h0000_0002 || failure !== 32'h0) begin
      $display("ERROR: the test did not end done with no failure");
      errors++;
    end
    $display("WINDOW %.3f %.3f", window_start, window_end);
    if (errors == 0) $display("MBIST POWER PASS");
    else $display("MBIST POWER FAIL");
    $finish;
  end

endmodule
