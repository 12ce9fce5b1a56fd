// ===========================================================================
// mspa_sync.sv -- two-flop synchronizer
// ===========================================================================

module mspa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The stages are not reset. A level that was high before a reset of this
  // domain is seen until its source drops it.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
