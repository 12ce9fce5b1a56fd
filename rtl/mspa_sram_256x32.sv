// ===========================================================================
// mspa_sram_256x32.sv -- model table SRAM wrapper
// ===========================================================================
// Single-port 256x32 macro of the kit. BIST inputs are tied inactive, every
// bit is written (A_BM all ones) and the read delay select A_DLY is 1. The
// caller drives the inputs from registers and takes dout_o straight into a
// register (5.3 ns clock-to-output at the slow corner).

module mspa_sram_256x32 (
  input  logic        clk_i,
  input  logic        men_i,
  input  logic        wen_i,
  input  logic        ren_i,
  input  logic [7:0]  addr_i,
  input  logic [31:0] din_i,
  output logic [31:0] dout_o
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk_i),
    .A_MEN       (men_i),
    .A_WEN       (wen_i),
    .A_REN       (ren_i),
    .A_ADDR      (addr_i),
    .A_DIN       (din_i),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_o),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
