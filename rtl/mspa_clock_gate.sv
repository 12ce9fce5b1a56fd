// ===========================================================================
// mspa_clock_gate.sv -- integrated clock gate wrapper (sg13g2_slgcp_1)
// ===========================================================================
// gclk_o follows clk_i in every cycle whose en_i was high before the rising
// edge. test_en_i (scan_en) opens the gate for scan shift.

module mspa_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  sg13g2_slgcp_1 u_icg (
    .GATE (en_i),
    .SCE  (test_en_i),
    .CLK  (clk_i),
    .GCLK (gclk_o)
  );

endmodule
