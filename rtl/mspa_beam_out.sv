// ===========================================================================
// mspa_beam_out.sv -- beam port output FIFO
// ===========================================================================

module mspa_beam_out
  import mspa_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       write_valid,
  input  logic [7:0] write_i,
  input  logic [7:0] write_q,
  output logic [3:0] space,
  output logic       overflow,
  output logic [7:0] beam_i,
  output logic [7:0] beam_q,
  output logic       beam_valid,
  input  logic       beam_ready
);

  localparam int ENTRY_BITS = 16 * BEAM_OUT_DEPTH;

  logic [ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0] shifted;
  logic [3:0]            occupancy;
  logic [3:0]            write_position;
  logic [3:0]            space_next;
  logic                  full;
  logic                  take;
  logic                  put;

  assign occupancy  = 4'(BEAM_OUT_DEPTH) - space;
  assign full       = (space == 4'd0);
  assign take       = beam_valid && beam_ready;
  assign put        = write_valid && !full;
  assign overflow   = write_valid && full;
  assign space_next = space + {3'd0, take} - {3'd0, put};

  assign write_position = take ? occupancy - 4'd1 : occupancy;

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  // Entries move toward entry 0 on every transfer. The port is driven
  // straight from the flops of entry 0.
  assign shifted = {entries[ENTRY_BITS-1 -: 16], entries[ENTRY_BITS-1:16]};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < BEAM_OUT_DEPTH; i++) begin
      if (put && write_position == 4'(i)) begin
        entries[16*i +: 16] <= {write_i, write_q};
      end else if (take) begin
        entries[16*i +: 16] <= shifted[16*i +: 16];
      end
    end
  end

  assign beam_i = entries[15:8];
  assign beam_q = entries[7:0];

  // -------------------------------------------------------------------------
  // Space and valid
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      space      <= 4'(BEAM_OUT_DEPTH);
      beam_valid <= 1'b0;
    end else begin
      space      <= space_next;
      beam_valid <= (space_next != 4'(BEAM_OUT_DEPTH));
    end
  end

endmodule
