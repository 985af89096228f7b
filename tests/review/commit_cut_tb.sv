// ===========================================================================
// commit_cut_tb.sv -- COMMITs cut by reg_rst_n around the testbench
// ===========================================================================

`timescale 1ns/1ps

module commit_cut_tb;

  import tb_pkg::*;

  localparam int STEPS       = 16;
  localparam int ACK_TIMEOUT = 64;

  // The top-level testbench plays the case. This module takes over its
  // register port while the case program waits for a step to finish.
  monoceros_gc_tb bench ();

  // =========================================================================
  // Cut program
  // =========================================================================

  int          steps;
  int          start_flag   [STEPS];
  int          release_flag [STEPS];
  int          done_flag    [STEPS];
  logic [31:0] commit_data  [STEPS];
  int          snapshot     [STEPS];
  int          offset       [STEPS];
  int          reset_cycles [STEPS];
  string       release_at   [STEPS];
  int          settle       [STEPS];
  real         period;
  real         reg_period;
  int          applied_found;
  int          pending_found;
  int          repeated;

  task automatic fail(string message);
    $display("ERROR: commit cut: %s, at %0.3f ns", message, $realtime);
    bench.register_master.errors = bench.register_master.errors + 1;
  endtask

  task automatic load();
    int    fd;
    string line;
    string command;
    string path;

    path = {case_folder(), "/commit_cuts.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fgets(line, fd)) begin
      if (is_comment(line)) continue;
      if (steps == STEPS) begin
        fail($sformatf("%s holds more than %0d steps", path, STEPS));
        break;
      end
      if ($sscanf(line, "%s %d %d %d %h %d %d %d %s %d", command, start_flag[steps], release_flag[steps],
                  done_flag[steps], commit_data[steps], snapshot[steps], offset[steps], reset_cycles[steps],
                  release_at[steps], settle[steps]) != 10 || command != "C"
          || (release_at[steps] != "fall" && release_at[steps] != "rise")) begin
        fail($sformatf("%s: cannot read %s", path, line));
        continue;
      end
      steps++;
    end
    $fclose(fd);
    if (steps == 0) fail($sformatf("%s holds no step", path));
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  // The testbench master is idle while it waits for the done flag, and it
  // drives the port from these variables, so writing them takes the port over.
  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit cut);
    int cycles;

    cut       = 1'b0;
    read_data = 'x;
    bench.register_master.reg_write = write;
    bench.register_master.reg_addr  = address;
    bench.register_master.reg_wdata = data;
    bench.register_master.reg_req   = 1'b1;

    // Request phase
    cycles = 0;
    forever begin
      @(negedge bench.reg_clk or negedge bench.reg_rst_n);
      if (!bench.reg_rst_n) begin
        cut = 1'b1;
        break;
      end
      cycles++;
      if (bench.reg_ack === 1'b1) break;
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack %0d cycles after reg_req (address %h)", cycles, address));
        bench.register_master.reg_req = 1'b0;
        return;
      end
    end
    bench.register_master.reg_req = 1'b0;
    if (cut) return;
    read_data = bench.reg_rdata;

    // Return to zero
    cycles = 0;
    forever begin
      @(negedge bench.reg_clk);
      cycles++;
      if (bench.reg_ack === 1'b0) break;
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack still high %0d cycles after reg_req fell", cycles));
        break;
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] read_data);
    bit cut;
    port_access(1'b0, address, 32'h0, read_data, cut);
    if (cut) fail($sformatf("read of %h cut by reg_rst_n", address));
  endtask

  task automatic wait_flag(int number);
    while (!bench.progress.flags[number[4:0]]) @(negedge bench.reg_clk);
  endtask

  task automatic set_flag(int number);
    bench.register_master.flags[number[4:0]] = 1'b1;
  endtask

  // =========================================================================
  // Steps
  // =========================================================================

  // The snapshot of the step's line waits for the last word of an attitude
  // record, which the release flag lets through, so the COMMIT lands in the
  // core before that snapshot and the snapshot comes before the master reads
  // STATUS and APPLIED_LINE. The master repeats the COMMIT only when neither
  // register shows it.
  task automatic cut_step(int index);
    logic [31:0] snapshot_line;
    logic [31:0] status;
    logic [31:0] applied;
    logic [31:0] previous;
    logic [31:0] read_data;
    realtime     fall;
    bit          cut;
    string       branch;

    wait_flag(start_flag[index]);
    @(negedge bench.reg_clk);

    // State before the COMMIT
    read_register(ADDR_SNAPSHOT_LINE, snapshot_line);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_APPLIED_LINE, previous);
    if (snapshot_line !== 32'(16'(snapshot[index] - 1)) || status[1:0] !== 2'b00) begin
      fail($sformatf("step %0d: SNAPSHOT_LINE %h and STATUS %h before the COMMIT, expected line %0d and no commit pending",
                     index, snapshot_line, status, snapshot[index] - 1));
    end

    // COMMIT cut by reg_rst_n
    fork
      port_access(1'b1, ADDR_COMMIT, commit_data[index], read_data, cut);
      begin
        #((real'(offset[index]) + 0.3) * period);
        bench.register_master.sweep_reg_rst_n = 1'b0;
        fall = $realtime;
        if (release_at[index] == "fall") set_flag(release_flag[index]);
        #(real'(reset_cycles[index]) * reg_period);
        bench.register_master.sweep_reg_rst_n = 1'b1;
        if (release_at[index] == "rise") set_flag(release_flag[index]);
      end
    join
    if (!cut) fail($sformatf("step %0d: the COMMIT was acknowledged before reg_rst_n fell", index));

    // STATUS and APPLIED_LINE ahead of any repeat
    repeat (settle[index]) @(posedge bench.clk);
    @(negedge bench.reg_clk);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_APPLIED_LINE, applied);
    if (status[0]) begin
      branch = "pending";
      pending_found++;
    end else if (applied[15:0] != previous[15:0]) begin
      branch = "applied";
      applied_found++;
    end else begin
      branch = "repeated";
      repeated++;
      port_access(1'b1, ADDR_COMMIT, commit_data[index], read_data, cut);
      if (cut) fail($sformatf("step %0d: the repeated COMMIT was cut", index));
    end
    $display("commit cut step %0d: COMMIT %h cut %0d clk cycles after reg_req by a reg_rst_n of %0d reg_clk cycles at %0.3f ns, STATUS %h and APPLIED_LINE %h (before %h), %s",
             index, commit_data[index], offset[index], reset_cycles[index], fall, status, applied, previous, branch);

    // Outcome of the branch that the step drives
    if (branch != "applied") begin
      fail($sformatf("step %0d: the COMMIT was %s, not applied at the snapshot of line %0d before the repeat",
                     index, branch, snapshot[index]));
    end else if (status[1:0] !== 2'b00 || applied !== 32'(snapshot[index])) begin
      fail($sformatf("step %0d: STATUS %h and APPLIED_LINE %h, expected bits 1:0 clear and line %0d",
                     index, status, applied, snapshot[index]));
    end
    set_flag(done_flag[index]);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    steps         = 0;
    applied_found = 0;
    pending_found = 0;
    repeated      = 0;
    period        = core_period_ns();
    reg_period    = reg_period_ns();

    // The flags of go have no initial value, so wait for the testbench to clear them
    @(posedge bench.clk);
    wait (bench.go);
    load();
    for (int index = 0; index < steps; index++) cut_step(index);
    $display("commit cuts: %0d steps, %0d applied before the repeat, %0d found pending, %0d repeated",
             steps, applied_found, pending_found, repeated);
  end

endmodule
