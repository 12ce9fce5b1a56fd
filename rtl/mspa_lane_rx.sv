// ===========================================================================
// mspa_lane_rx.sv -- lane capture and FIFO write control
// ===========================================================================

module mspa_lane_rx (
  input  logic       lane_clk,
  input  logic [3:0] lane_data,
  input  logic       lane_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       core_ready,
  input  logic       fifo_full,
  output logic       lane_clock,
  output logic       lane_reset_n,
  output logic       write_enable,
  output logic [7:0] write_data,
  output logic       overflow_toggle
);

  logic       reset_source_n;
  logic       ready_seen;
  logic [3:0] in_phase;
  logic [3:0] quadrature;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  mspa_clock_mux u_clock_mux (
    .clock      (lane_clk),
    .test_clock (core_clk),
    .test_mode  (test_mode),
    .clock_out  (lane_clock)
  );

  // Either pin resets the lane side, because the FIFO must be emptied when
  // either of its two sides is reset.
  assign reset_source_n = lane_rst_n & core_rst_n;

  mspa_reset_sync u_reset_sync (
    .clk    (lane_clock),
    .arst_n (reset_source_n),
    .rst_n  (lane_reset_n)
  );

  // The first stage is held clear while the lane side is in reset. After a
  // short reset pulse the stages would otherwise still hold the core side's
  // ready from before it.
  mspa_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk (lane_clock),
    .d   (core_ready && lane_reset_n),
    .q   (ready_seen)
  );

  // -------------------------------------------------------------------------
  // Pin capture
  // -------------------------------------------------------------------------

  always_ff @(posedge lane_clock) begin
    in_phase <= lane_data;
  end

  always_ff @(negedge lane_clock) begin
    quadrature <= lane_data;
  end

  // -------------------------------------------------------------------------
  // FIFO write
  // -------------------------------------------------------------------------

  // Each rising edge writes the I of the previous rising edge with the Q of
  // the falling edge in between.
  assign write_data   = {in_phase, quadrature};
  assign write_enable = lane_reset_n && ready_seen && !fifo_full;

  // Overflow toggles once per dropped sample
  always_ff @(posedge lane_clock) begin
    if (!lane_reset_n) begin
      overflow_toggle <= 1'b0;
    end else if (ready_seen && fifo_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

endmodule
