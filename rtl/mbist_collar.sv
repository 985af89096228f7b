// ===========================================================================
// mbist_collar.sv -- memory self-test drive and compare at one SRAM
// ===========================================================================

module mbist_collar
  import monoceros_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Sequencer
  input  logic          test_clock_enable,
  input  logic          clear,
  input  bist_command_t command,

  // Macro
  output bist_port_t    bist,
  input  logic [63:0]   captured,
  output logic          capture_load,

  // Result
  output logic          mismatch,
  output logic          fail
);

  // ---------------------------------------------------------------------------
  // Port enables on the free-running clock
  // ---------------------------------------------------------------------------

  // rst_n clears both enables at once, so no reset state or cut test can
  // leave the macro on its BIST port.
  logic port_enable;
  logic memory_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable   <= 1'b0;
      memory_enable <= 1'b0;
    end else begin
      port_enable   <= command.enable;
      memory_enable <= command.access;
    end
  end

  // ---------------------------------------------------------------------------
  // Access, expected data and compare behind the test clock gate
  // ---------------------------------------------------------------------------

  logic       test_clock;
  logic       write;
  logic       read;
  logic [9:0] address;
  logic       data_even;
  logic       data_odd;
  logic       mask_even;
  logic       read_sampled;
  logic       expect_even_sampled;
  logic       expect_odd_sampled;
  logic       read_captured;
  logic       expect_even_captured;
  logic       expect_odd_captured;
  logic       differs;

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (test_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test_clock)
  );

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      write     <= 1'b0;
      read      <= 1'b0;
      address   <= '0;
      data_even <= 1'b0;
      data_odd  <= 1'b0;
      mask_even <= 1'b1;
    end else begin
      write     <= command.write;
      read      <= ~command.write;
      address   <= command.address;
      data_even <= command.data_even;
      data_odd  <= command.data_odd;
      mask_even <= command.mask_even;
    end
  end

  // Read data leave the macro one cycle after it samples the read, and the
  // capture register beside the pins takes them at the end of that cycle.
  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled         <= 1'b0;
      expect_even_sampled  <= 1'b0;
      expect_odd_sampled   <= 1'b0;
      read_captured        <= 1'b0;
      expect_even_captured <= 1'b0;
      expect_odd_captured  <= 1'b0;
    end else begin
      read_sampled         <= memory_enable & read;
      expect_even_sampled  <= data_even;
      expect_odd_sampled   <= data_odd;
      read_captured        <= read_sampled;
      expect_even_captured <= expect_even_sampled;
      expect_odd_captured  <= expect_odd_sampled;
    end
  end

  assign differs = captured != {32{expect_odd_captured, expect_even_captured}};

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      fail     <= 1'b0;
    end else begin
      mismatch <= read_captured & differs;
      if (clear) begin
        fail <= 1'b0;
      end else if (mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  assign capture_load = read_sampled;

  // ---------------------------------------------------------------------------
  // BIST port
  // ---------------------------------------------------------------------------

  assign bist.enable        = port_enable;
  assign bist.memory_enable = memory_enable;
  assign bist.write         = write;
  assign bist.read          = read;
  assign bist.address       = address;
  assign bist.data_even     = data_even;
  assign bist.data_odd      = data_odd;
  assign bist.mask_even     = mask_even;

endmodule
