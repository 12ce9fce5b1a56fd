// ===========================================================================
// mspa_beam_fifo.sv -- engine beam FIFO and beam port
// ===========================================================================
// 16-entry FIFO of beam words (spec 5.7). Room is judged at issue: occ counts
// the words in the FIFO plus the issued, not discarded samples still in the
// datapath, so a sample is only written when its entry is reserved. Only a
// core reset empties the FIFO: words and issued samples still leave after the
// engine stops or starts again (spec 5.1).
//
// The beam port writes the top's 8-entry FIFO directly from the output
// registers. beam_space (registered here) in cycle c reflects the top FIFO
// after cycle c-2, so a word sent in cycle c (beam_valid high in c+1) shows
// in the registered space value from c+3 on. The words decided in the two
// previous cycles are therefore subtracted:
//
//     send = not empty and space_q - sent(c-1) - sent(c-2) >= 1

module mspa_beam_fifo
  import mspa_pkg::*;
(
  input  logic       clk_i,
  input  logic       rst_i,
  input  logic       test_en_i,
  // reservation at issue
  input  logic       reserve_i,
  output logic       room_o,
  // write from the combiner
  input  logic       wr_i,
  input  logic [7:0] wi_i,
  input  logic [7:0] wq_i,
  // beam port
  input  logic [3:0] beam_space_i,
  output logic [7:0] beam_i_o,
  output logic [7:0] beam_q_o,
  output logic       beam_valid_o
);

  localparam int DEPTH = BEAM_FIFO_DEPTH;

  logic [15:0] mem_q [DEPTH];
  logic [3:0]  wptr_q;
  logic [3:0]  rptr_q;
  logic [4:0]  count_q;
  logic [4:0]  occ_q;
  logic [3:0]  space_q;
  logic        sent_d2_q;
  logic        pop;

  // entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gclk;
    mspa_clock_gate u_cg (
      .clk_i     (clk_i),
      .en_i      (wr_i && (wptr_q == 4'(e))),
      .test_en_i (test_en_i),
      .gclk_o    (gclk)
    );
    logic [15:0] q;
    always_ff @(posedge gclk) begin
      q <= {wi_i, wq_i};
    end
    assign mem_q[e] = q;
  end

  logic [4:0] credit;
  assign credit = {1'b0, space_q} - {4'd0, beam_valid_o} - {4'd0, sent_d2_q};
  assign pop    = (count_q != 5'd0) && !credit[4] && (credit != 5'd0);
  assign room_o = (occ_q < 5'(DEPTH));

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      space_q <= 4'd0;
    end else begin
      space_q <= beam_space_i;
    end
    if (rst_i) begin
      wptr_q       <= 4'd0;
      rptr_q       <= 4'd0;
      count_q      <= 5'd0;
      occ_q        <= 5'd0;
      beam_valid_o <= 1'b0;
      sent_d2_q    <= 1'b0;
    end else begin
      if (wr_i) begin
        wptr_q <= wptr_q + 4'd1;
      end
      if (pop) begin
        rptr_q <= rptr_q + 4'd1;
      end
      count_q      <= count_q + {4'd0, wr_i} - {4'd0, pop};
      occ_q        <= occ_q + {4'd0, reserve_i} - {4'd0, pop};
      beam_valid_o <= pop;
      sent_d2_q    <= beam_valid_o;
    end
  end

  always_ff @(posedge clk_i) begin
    if (pop) begin
      {beam_i_o, beam_q_o} <= mem_q[rptr_q];
    end
  end

endmodule
