// ===========================================================================
// sram_1024x64.sv -- 1024 x 64 single-port SRAM wrapper
// ===========================================================================

module sram_1024x64
  import monoceros_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  bist_port_t  bist,
  input  logic        test_mode
);

  logic memory_enable;
  logic bist_enable;
  logic bist_memory_enable;

  // Test mode disables both ports, so scan patterns never touch the array.
  assign memory_enable      = enable & ~test_mode;
  assign bist_enable        = bist.enable & ~test_mode;
  assign bist_memory_enable = bist.memory_enable & ~test_mode;

  // The BIST port shares the functional clock net, so the macro's port
  // select never switches between two clocks.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist.write),
    .A_BIST_REN  (bist.read),
    .A_BIST_ADDR (bist.address),
    .A_BIST_DIN  ({32{bist.data_odd, bist.data_even}}),
    .A_BIST_BM   ({32{1'b1, bist.mask_even}})
  );

endmodule
