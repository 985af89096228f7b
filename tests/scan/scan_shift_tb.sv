// ===========================================================================
// scan_shift_tb.sv -- shift test of every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam real PERIOD   = 40.0;
  localparam int  RUN_ONES = 48;
  localparam int  RUN_ZERO = 48;

  // Clocks
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) reg_clk = ~reg_clk;

  // Ports
  logic [7:0]  scan_in = '0;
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
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (64'd0),
    .pix_in_sol    (1'b0),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (1'b0),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain list
  int    lengths [CHAINS];
  string clocks  [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    number;
    int    length;
    int    found;
    string line;
    string word;
    string clock;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot open the chain list %s", path);
    foreach (lengths[c]) lengths[c] = 0;
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d %s %d", word, number, clock, length) == 4 && word == "chain") begin
        if (number < 0 || number >= CHAINS) $fatal(1, "SCAN FAIL: chain %0d is out of range", number);
        lengths[number] = length;
        clocks[number]  = clock;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "SCAN FAIL: the list holds %0d chains, expected %0d", found, CHAINS);
    foreach (lengths[c]) begin
      if (lengths[c] <= 0) $fatal(1, "SCAN FAIL: chain %0d has no length", c);
    end
  endtask

  // Patterns
  // Each chain gets its own PRBS-23 sequence, with a run of ones and a run of
  // zeros near the start so that both sit inside the compared window.
  bit patterns [CHAINS][$];

  function automatic void make_pattern(int chain, int total);
    bit [22:0] state;
    bit        feedback;

    state = 23'h5A5A5 ^ (23'(chain + 1) * 23'h1F3D7);
    patterns[chain].delete();
    for (int k = 0; k < total; k++) begin
      feedback = state[22] ^ state[17];
      state    = {state[21:0], feedback};
      if (k >= 16 && k < 16 + RUN_ONES) patterns[chain].push_back(1'b1);
      else if (k >= 80 && k < 80 + RUN_ZERO) patterns[chain].push_back(1'b0);
      else patterns[chain].push_back(feedback);
    end
  endfunction

  // Shift
  int     compared   [CHAINS];
  int     mismatches [CHAINS];
  int     unknowns   [CHAINS];
  int     first_bad  [CHAINS];
  string  chain_file;
  int     longest;
  int     cycles;
  int     failures;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    read_chains(chain_file);

    longest = 0;
    foreach (lengths[c]) if (lengths[c] > longest) longest = lengths[c];
    cycles = 2 * longest + 64;
    foreach (lengths[c]) begin
      make_pattern(c, cycles);
      compared[c]   = 0;
      mismatches[c] = 0;
      unknowns[c]   = 0;
      first_bad[c]  = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles, PERIOD);

    // Both clocks rise together at PERIOD / 2, PERIOD * 3 / 2 and so on.
    // Inputs change and outputs are read in the low phase, before each edge.
    for (int k = 0; k < cycles; k++) begin
      #(PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= lengths[c]) begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
            if (first_bad[c] < 0) first_bad[c] = k - lengths[c];
          end else if (scan_out[c] !== patterns[c][k - lengths[c]]) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = k - lengths[c];
          end
        end
        scan_in[c] = patterns[c][k];
      end
      #(PERIOD * 3.0 / 4.0);
    end

    // Results
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d  %8s %5d flops  %5d bits compared  %4d mismatches  %4d unknown  first bad bit %0d",
               c, clocks[c], lengths[c], compared[c], mismatches[c], unknowns[c], first_bad[c]);
      if (mismatches[c] != 0 || unknowns[c] != 0 || compared[c] <= lengths[c]) failures++;
    end
    $display("FIGURE scan_chains_failing %0d", failures);
    if (failures != 0) $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
