// ===========================================================================
// mspa_clock_mux.sv -- test clock select
// ===========================================================================

module mspa_clock_mux (
  input  logic clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock_out
);

  // Kit cell, for the constraints to find by name
  sg13g2_mux2_2 u_mux2 (
    .A0 (clock),
    .A1 (test_clock),
    .S  (test_mode),
    .X  (clock_out)
  );

endmodule
