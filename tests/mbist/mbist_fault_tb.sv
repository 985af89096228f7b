// ===========================================================================
// mbist_fault_tb.sv -- memory self-test against injected macro faults
// ===========================================================================

`timescale 1ns/1ps

module mbist_fault_tb;

  localparam real         CORE_PERIOD   = 10.0;
  localparam real         PORT_PERIOD   = 20.0;
  localparam real         PORT_OFFSET   = 3.7;
  localparam int          CORE_RESET    = 8;
  localparam int          PORT_RESET    = 4;
  localparam int          ACK_TIMEOUT   = 64;
  localparam int          TEST_CYCLES   = 22_535;
  localparam int          ACCESSES      = 22_528;
  localparam int          FIRST_ACCESS  = 5;
  localparam int          LAST_ACCESS   = 22_532;
  localparam real         TIME_LIMIT    = 1_000_000.0;

  localparam logic [7:0]  ADDR_CONTROL  = 8'h44;
  localparam logic [7:0]  ADDR_STATUS   = 8'h45;
  localparam logic [7:0]  ADDR_FAIL     = 8'h46;
  localparam logic [31:0] START_KEY     = 32'h4D42_0001;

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

  // Both resets fall shortly after time zero, so that the fall is an edge
  // that clears every flop before the first clock edge.
  initial begin
    #1.0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        #(CORE_PERIOD / 4.0) rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET) @(posedge reg_clk);
        #(PORT_PERIOD / 4.0) reg_rst_n = 1'b1;
      end
    join
  end

  // =========================================================================
  // Block, with every source idle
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
  // Register master
  // =========================================================================

  // The master changes its pins on the falling edge of reg_clk and samples
  // reg_ack there, half a cycle after the block drives it.
  int errors = 0;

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
      waited++;
      if (waited > ACK_TIMEOUT) $fatal(1, "MBIST FAIL: no reg_ack for 0x%02h", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req   = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) $fatal(1, "MBIST FAIL: reg_ack stays high after 0x%02h", address);
    end while (reg_ack !== 1'b0);
  endtask

  // =========================================================================
  // Ready outputs during the test
  // =========================================================================

  // Both ready outputs must fall together once the start is written and
  // stay low for the whole test.
  bit armed          = 1'b0;
  bit low_seen       = 1'b0;
  bit high_again     = 1'b0;
  int low_cycles     = 0;
  int ready_mismatch = 0;

  // =========================================================================
  // BIST accesses of each macro
  // =========================================================================

  // Cycles are numbered from 1, the first cycle with the ready outputs low,
  // and the pins are sampled at the edge that ends each cycle.
  wire [5:0] bist_enable = {dut.u_dem_store.g_bank[1].u_sram.u_macro.A_BIST_EN,
                            dut.u_dem_store.g_bank[0].u_sram.u_macro.A_BIST_EN,
                            dut.u_line_store.g_bank[3].u_sram.u_macro.A_BIST_EN,
                            dut.u_line_store.g_bank[2].u_sram.u_macro.A_BIST_EN,
                            dut.u_line_store.g_bank[1].u_sram.u_macro.A_BIST_EN,
                            dut.u_line_store.g_bank[0].u_sram.u_macro.A_BIST_EN};
  wire [5:0] bist_memory_enable = {dut.u_dem_store.g_bank[1].u_sram.u_macro.A_BIST_MEN,
                                   dut.u_dem_store.g_bank[0].u_sram.u_macro.A_BIST_MEN,
                                   dut.u_line_store.g_bank[3].u_sram.u_macro.A_BIST_MEN,
                                   dut.u_line_store.g_bank[2].u_sram.u_macro.A_BIST_MEN,
                                   dut.u_line_store.g_bank[1].u_sram.u_macro.A_BIST_MEN,
                                   dut.u_line_store.g_bank[0].u_sram.u_macro.A_BIST_MEN};
  wire [5:0] bist_write = {dut.u_dem_store.g_bank[1].u_sram.u_macro.A_BIST_WEN,
                           dut.u_dem_store.g_bank[0].u_sram.u_macro.A_BIST_WEN,
                           dut.u_line_store.g_bank[3].u_sram.u_macro.A_BIST_WEN,
                           dut.u_line_store.g_bank[2].u_sram.u_macro.A_BIST_WEN,
                           dut.u_line_store.g_bank[1].u_sram.u_macro.A_BIST_WEN,
                           dut.u_line_store.g_bank[0].u_sram.u_macro.A_BIST_WEN};
  wire [9:0] bist_address [6] = '{dut.u_line_store.g_bank[0].u_sram.u_macro.A_BIST_ADDR,
                                  dut.u_line_store.g_bank[1].u_sram.u_macro.A_BIST_ADDR,
                                  dut.u_line_store.g_bank[2].u_sram.u_macro.A_BIST_ADDR,
                                  dut.u_line_store.g_bank[3].u_sram.u_macro.A_BIST_ADDR,
                                  dut.u_dem_store.g_bank[0].u_sram.u_macro.A_BIST_ADDR,
                                  dut.u_dem_store.g_bank[1].u_sram.u_macro.A_BIST_ADDR};

  int test_cycle = 0;
  int first_access [6];
  int last_access [6];
  int access_count [6] = '{default: 0};
  bit first_is_write_zero [6];

  always @(posedge clk) begin
    if (armed && !high_again) begin
      if (pix_in_ready !== dem_ready) ready_mismatch++;
      if (pix_in_ready === 1'b0) begin
        low_seen = 1'b1;
        low_cycles++;
      end else if (low_seen) begin
        high_again = 1'b1;
      end
    end

    if (low_seen) test_cycle++;

    for (int m = 0; m < 6; m++) begin
      if (bist_enable[m] === 1'b1 && bist_memory_enable[m] === 1'b1) begin
        if (access_count[m] == 0) begin
          first_access[m]        = test_cycle;
          first_is_write_zero[m] = bist_write[m] === 1'b1 && bist_address[m] === 10'd0;
        end
        last_access[m] = test_cycle;
        access_count[m]++;
      end
    end
  end

  // =========================================================================
  // Test
  // =========================================================================

  string       case_name;
  logic [31:0] expect_status;
  logic [31:0] expect_fail;
  logic [31:0] status;
  logic [31:0] failure;
  logic [31:0] ignored;
  int          polls;

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $display("ERROR: %s", message);
    end
  endtask

  function automatic string report(input logic [31:0] status_value, input logic [31:0] fail_value);
    return $sformatf("busy %0d done %0d refused %0d fail bits %06b, first failure valid %0d macro %0d element %0d address %0d",
                     status_value[0], status_value[1], status_value[2], status_value[13:8],
                     fail_value[31], fail_value[26:24], fail_value[19:16], fail_value[9:0]);
  endfunction

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "MBIST FAIL %s: time limit of %0.0f ns", case_name, TIME_LIMIT);
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("expect_status=%h", expect_status) || !$value$plusargs("expect_fail=%h", expect_fail))
      $fatal(1, "MBIST FAIL %s: +expect_status and +expect_fail are required", case_name);

    #2.0;
    wait (rst_n && reg_rst_n);
    repeat (8) @(posedge reg_clk);

    // Reset state
    register_access(1'b0, ADDR_STATUS, '0, status);
    register_access(1'b0, ADDR_FAIL, '0, failure);
    check(status === 32'd0 && failure === 32'd0,
          $sformatf("after reset MBIST_STATUS 0x%08h and first failure 0x%08h, both expected 0", status, failure));
    check(pix_in_ready === 1'b1 && dem_ready === 1'b1, "pix_in_ready and dem_ready not high before the start");

    // Start and poll
    armed = 1'b1;
    register_access(1'b1, ADDR_CONTROL, START_KEY, ignored);
    polls = 0;
    do begin
      register_access(1'b0, ADDR_STATUS, '0, status);
      polls++;
    end while (status[0] !== 1'b0);
    register_access(1'b0, ADDR_FAIL, '0, failure);

    // Results
    $display("%s: %0d polls, ready outputs low for %0d clk cycles", case_name, polls, low_cycles);
    $display("%s: expected MBIST_STATUS 0x%08h, first failure 0x%08h (%s)", case_name, expect_status, expect_fail,
             report(expect_status, expect_fail));
    $display("%s: read     MBIST_STATUS 0x%08h, first failure 0x%08h (%s)", case_name, status, failure,
             report(status, failure));
    check(status === expect_status, "MBIST_STATUS differs from the expected report");
    check(failure === expect_fail, "first failure differs from the expected report");
    check(high_again && low_cycles == TEST_CYCLES,
          $sformatf("ready outputs low for %0d clk cycles, expected %0d", low_cycles, TEST_CYCLES));
    check(ready_mismatch == 0, $sformatf("pix_in_ready and dem_ready differ in %0d cycles of the test", ready_mismatch));

    // Accesses in lock step
    $display("%s: macro 0 accessed in cycles %0d to %0d, %0d accesses", case_name, first_access[0], last_access[0],
             access_count[0]);
    for (int m = 0; m < 6; m++) begin
      check(access_count[m] == ACCESSES,
            $sformatf("macro %0d: %0d BIST accesses, expected %0d", m, access_count[m], ACCESSES));
      check(access_count[m] != 0 && first_access[m] == FIRST_ACCESS && first_is_write_zero[m],
            $sformatf("macro %0d: first BIST access in cycle %0d (write at address 0: %0d), expected the write in cycle %0d",
                      m, first_access[m], first_is_write_zero[m], FIRST_ACCESS));
      check(access_count[m] != 0 && last_access[m] == LAST_ACCESS,
            $sformatf("macro %0d: last BIST access in cycle %0d, expected %0d", m, last_access[m], LAST_ACCESS));
    end

    if (errors != 0) $fatal(1, "MBIST FAIL %s: %0d errors", case_name, errors);
    $display("MBIST PASS %s", case_name);
    $finish;
  end

endmodule
