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

  logic [15:0] entry [BEAM_OUT_DEPTH];
  logic [15:0] head;
  logic [7:0]  read_select;
  logic [2:0]  write_pointer;
  logic [3:0]  space_next;
  logic        full;
  logic        take;
  logic        put;

  assign full       = (space == 4'd0);
  assign take       = beam_valid && beam_ready;
  assign put        = write_valid && !full;
  assign overflow   = write_valid && full;
  assign space_next = space + {3'd0, take} - {3'd0, put};

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  // The entries stay in place and the port reads the head through an AND-OR
  // on the one-hot read_select. beam_ready arrives 4.3 ns into the cycle, so
  // it only rotates the select and steps the space count, and never reaches
  // the entries. The select and write_pointer wrap at the eight entries of
  // BEAM_OUT_DEPTH.
  always_ff @(posedge core_clk) begin
    if (put) begin
      entry[write_pointer] <= {write_i, write_q};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_select   <= 8'b0000_0001;
      write_pointer <= '0;
    end else begin
      if (take) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      if (put) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < BEAM_OUT_DEPTH; i++) begin
      head |= {16{read_select[i]}} & entry[i];
    end
  end

  assign beam_i = head[15:8];
  assign beam_q = head[7:0];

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
