// ===========================================================================
// reset_x_tb.sv -- control outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 10.0;
  localparam real PORT_PERIOD  = 20.0;
  localparam real PORT_OFFSET  = 3.7;
  localparam int  CORE_RESET   = 8;
  localparam int  PORT_RESET   = 4;
  localparam int  SYNC_STAGES  = 2;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  BIST_MACROS  = 6;

  // Clocks, unrelated in phase
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PORT_OFFSET);
    forever #(PORT_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Ports, idle
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  wire  [7:0]  scan_out;
  wire         pix_in_ready;
  wire         pix_out_valid;
  wire  [63:0] pix_out_data;
  wire         pix_out_sol;
  wire         pix_out_block;
  wire         att_ready;
  wire         dem_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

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
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Reset sequence
  // Both resets fall together, a little after time zero so that the fall is
  // an edge, and each rises after its minimum length in its own clock.
  int  core_edges   = 0;
  int  port_edges   = 0;
  int  core_release = -1;
  int  port_release = -1;
  bit  core_asserted = 1'b0;
  bit  port_asserted = 1'b0;

  always @(posedge clk) if (core_asserted) core_edges <= core_edges + 1;
  always @(posedge reg_clk) if (port_asserted) port_edges <= port_edges + 1;

  initial begin
    #1.0;
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    core_asserted = 1'b1;
    port_asserted = 1'b1;
  end

  initial begin
    wait (core_asserted);
    repeat (CORE_RESET) @(posedge clk);
    #(CORE_PERIOD / 4.0);
    rst_n        = 1'b1;
    core_release = core_edges;
  end

  initial begin
    wait (port_asserted);
    repeat (PORT_RESET) @(posedge reg_clk);
    #(PORT_PERIOD / 4.0);
    reg_rst_n    = 1'b1;
    port_release = port_edges;
  end

  // Checks
  // A domain's outputs are checked at every rising edge of its clock from the
  // edge at which its synchronizer releases the logic (the second edge after
  // the reset rises) to the end of the run. Outputs are read just before the
  // edge, as a register behind them would see them.
  int core_checked  = 0;
  int port_checked  = 0;
  int core_unknown  = 0;
  int port_unknown  = 0;
  int scan_unknown  = 0;
  int first_unknown = -1;

  task automatic report_core(input string name, input logic value);
    if ($isunknown(value)) begin
      core_unknown++;
      if (core_unknown <= 10) $display("%t: %s is %b at clk edge %0d after the release", $realtime, name, value, core_edges - core_release);
    end
  endtask

  always @(posedge clk) begin
    if (core_release >= 0 && core_edges - core_release >= SYNC_STAGES) begin
      core_checked++;
      report_core("pix_in_ready", pix_in_ready);
      report_core("pix_out_valid", pix_out_valid);
      report_core("pix_out_sol", pix_out_sol);
      report_core("pix_out_block", pix_out_block);
      report_core("att_ready", att_ready);
      report_core("dem_ready", dem_ready);
      if ($isunknown(scan_out)) scan_unknown++;
    end
  end

  // Totals of the BIST enable checkers bound into the macros
  int bist_macros   = 0;
  int bist_checked  = 0;
  int bist_faults   = 0;
  int bist_reported = 0;

  always @(posedge reg_clk) begin
    if (port_release >= 0 && port_edges - port_release >= SYNC_STAGES) begin
      port_checked++;
      if ($isunknown(reg_ack)) begin
        port_unknown++;
        if (port_unknown <= 10) $display("%t: reg_ack is %b at reg_clk edge %0d after the release", $realtime, reg_ack, port_edges - port_release);
      end
    end
  end

  // Run
  initial begin
    wait (core_release >= 0);
    repeat (IDLE_CYCLES) @(posedge clk);
    #1.0;

    $display("core outputs checked at %0d clk edges, %0d unknown", core_checked, core_unknown);
    $display("reg_ack checked at %0d reg_clk edges, %0d unknown", port_checked, port_unknown);
    $display("scan_out unknown at %0d of %0d clk edges (function mode, not judged), last value %b", scan_unknown, core_checked, scan_out);
    $display("A_BIST_EN and A_BIST_MEN of %0d macros checked in %0d samples, %0d not known and low",
             bist_macros, bist_checked, bist_faults);
    $display("FIGURE reset_unknown_outputs %0d", core_unknown + port_unknown);
    $display("FIGURE reset_bist_enable_faults %0d", bist_faults);
    if (core_checked < IDLE_CYCLES - SYNC_STAGES || port_checked == 0) begin
      $error("XCHECK FAIL: too few edges checked");
    end else if (bist_macros != BIST_MACROS || bist_checked < BIST_MACROS * (CORE_RESET + IDLE_CYCLES)) begin
      $error("XCHECK FAIL: BIST enables of %0d macros checked in %0d samples, expected %0d macros",
             bist_macros, bist_checked, BIST_MACROS);
    end else if (core_unknown + port_unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", core_unknown + port_unknown);
    end else if (bist_faults != 0) begin
      $error("XCHECK FAIL: %0d BIST enable samples unknown or high after rst_n", bist_faults);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

// ===========================================================================
// BIST port enables of one macro
// ===========================================================================

// rst_n clears the enables asynchronously, so they are checked once shortly
// after its fall, before any clock edge, and then at every clk edge until
// the end of the run. Bound by module name, so the same checker finds the
// macros in the RTL and in a flat netlist.
module bist_enable_check (
  input wire bist_enable,
  input wire bist_memory_enable
);

  localparam int REPORTED = 12;

  // Edge 0 is the sample between the fall of rst_n and the first clk edge.
  task automatic sample(input int edge_number);
    reset_x_tb.bist_checked++;
    if (bist_enable !== 1'b0 || bist_memory_enable !== 1'b0) begin
      reset_x_tb.bist_faults++;
      if (reset_x_tb.bist_reported < REPORTED) begin
        reset_x_tb.bist_reported++;
        $display("%t: %m: A_BIST_EN %b A_BIST_MEN %b at clk edge %0d after the fall of rst_n", $realtime,
                 bist_enable, bist_memory_enable, edge_number);
      end
    end
  endtask

  initial begin
    reset_x_tb.bist_macros++;
    wait (reset_x_tb.core_asserted);
    #0.5;
    sample(0);
    forever begin
      @(posedge reset_x_tb.clk);
      sample(reset_x_tb.core_edges + 1);
    end
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist bist_enable_check u_bist_enable_check (
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN)
);
