// ===========================================================================
// mspa_epoch.sv -- epoch capture and antenna valid states
// ===========================================================================

module mspa_epoch
  import mspa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic [127:0] sample_count,
  input  logic [3:0]   lane_ready,
  input  logic         lane_rst_sync_n,
  input  logic [3:0]   antenna_enable,
  input  logic [15:0]  timeout,
  input  logic [3:0]   word_written,
  input  logic         count_load,
  output logic         epoch_pulse,
  output logic [127:0] epoch_count,
  output logic [3:0]   antenna_valid
);

  logic        epoch_sample;
  logic        epoch_last;
  logic        epoch_event;
  logic [16:0] idle [ANTENNAS];
  logic [3:0]  fresh;

  // -------------------------------------------------------------------------
  // Epoch edge
  // -------------------------------------------------------------------------

  // Both stages load every cycle, also in reset. An epoch held high across a
  // reset is therefore not taken for an edge.
  always_ff @(posedge core_clk) begin
    epoch_sample <= epoch;
    epoch_last   <= epoch_sample;
  end

  assign epoch_event = epoch_sample && !epoch_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      epoch_pulse <= 1'b0;
      epoch_count <= '0;
    end else begin
      epoch_pulse <= epoch_event;
      if (epoch_event) begin
        epoch_count <= sample_count;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word timeout
  // -------------------------------------------------------------------------

  // The idle count is one bit wider than TIMEOUT and saturates. An antenna
  // that has never written a word is then stale for every TIMEOUT value.
  always_ff @(posedge core_clk) begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      if (!rst_n) begin
        idle[antenna] <= '1;
      end else if (word_written[antenna]) begin
        idle[antenna] <= '0;
      end else if (idle[antenna] != '1) begin
        idle[antenna] <= idle[antenna] + 17'd1;
      end
    end
  end

  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      fresh[antenna] = (idle[antenna] <= {1'b0, timeout});
    end
  end

  // -------------------------------------------------------------------------
  // Valid states
  // -------------------------------------------------------------------------

  // A valid state rises only together with the epoch pulse
  always_ff @(posedge core_clk) begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      if (!rst_n) begin
        antenna_valid[antenna] <= 1'b0;
      end else if (count_load || !lane_rst_sync_n || !lane_ready[antenna]
                   || !antenna_enable[antenna] || !fresh[antenna]) begin
        antenna_valid[antenna] <= 1'b0;
      end else if (epoch_event) begin
        antenna_valid[antenna] <= 1'b1;
      end
    end
  end

endmodule
