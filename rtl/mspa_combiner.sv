// ===========================================================================
// mspa_combiner.sv -- beam sum and output scaling
// ===========================================================================

module mspa_combiner
  import mspa_pkg::*;
#(
  localparam int APA = 4 / ANTENNA_PATHS
) (
  input  logic              clk_i,
  input  logic              rst_i,
  input  logic [1:0]        shift_i,
  // Y stage of the antenna paths
  input  logic              yv_i,
  input  logic [1:0]        yph_i,
  input  logic [ANTENNA_PATHS-1:0] ytk_i,   // antenna takes part
  input  logic              ywr_i,          // sample is written (not discarded)
  input  logic              ybs_i,          // first sample of an estimator block
  input  logic signed [8:0] yi_i [ANTENNA_PATHS],
  input  logic signed [8:0] yq_i [ANTENNA_PATHS],
  // C stage
  output logic              cv_o,
  output logic              cbs_o,
  output logic [3:0]        ctk_o,
  output logic signed [10:0] si_o,
  output logic signed [10:0] sq_o,
  output logic signed [8:0] cyi_o [4],
  output logic signed [8:0] cyq_o [4],
  // beam FIFO write
  output logic              bwr_o,
  output logic [7:0]        bi_o,
  output logic [7:0]        bq_o
);

  logic signed [10:0] acc_i_q;
  logic signed [10:0] acc_q_q;
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;
  logic               last;
  logic               cwr_q;

  always_comb begin
    sum_i = (yph_i == 2'd0) ? 11'sd0 : acc_i_q;
    sum_q = (yph_i == 2'd0) ? 11'sd0 : acc_q_q;
    for (int p = 0; p < ANTENNA_PATHS; p++) begin
      if (ytk_i[p]) begin
        sum_i = sum_i + 11'(yi_i[p]);
        sum_q = sum_q + 11'(yq_i[p]);
      end
    end
    last = yv_i && (yph_i == 2'(APA - 1));
  end

  always_ff @(posedge clk_i) begin
    if (yv_i) begin
      acc_i_q <= sum_i;
      acc_q_q <= sum_q;
      for (int p = 0; p < ANTENNA_PATHS; p++) begin
        cyi_o[p*APA + int'(yph_i)] <= yi_i[p];
        cyq_o[p*APA + int'(yph_i)] <= yq_i[p];
      end
    end
    if (last) begin
      si_o <= sum_i;
      sq_o <= sum_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      cv_o  <= 1'b0;
      cwr_q <= 1'b0;
      cbs_o <= 1'b0;
      ctk_o <= 4'd0;
    end else begin
      cv_o <= last;
      if (yv_i) begin
        for (int p = 0; p < ANTENNA_PATHS; p++) begin
          ctk_o[p*APA + int'(yph_i)] <= ytk_i[p];
        end
      end
      if (last) begin
        cwr_q <= ywr_i;
        cbs_o <= ybs_i;
      end
    end
  end

  // output scaling
  logic signed [11:0] rnd_i;
  logic signed [11:0] rnd_q;
  logic signed [11:0] sh_i;
  logic signed [11:0] sh_q;

  function automatic logic [7:0] f_sat8(input logic signed [11:0] v);
    if (v > 12'sd127) begin
      return 8'h7F;
    end else if (v < -12'sd128) begin
      return 8'h80;
    end
    return v[7:0];
  endfunction

  always_comb begin
    logic signed [11:0] r;
    r = (shift_i == 2'd0) ? 12'sd0 : (12'sd1 <<< (shift_i - 2'd1));
    rnd_i = 12'(si_o) + r;
    rnd_q = 12'(sq_o) + r;
    sh_i  = rnd_i >>> shift_i;
    sh_q  = rnd_q >>> shift_i;
  end

  // The beam word is registered once more before the beam FIFO, whose
  // sixteen entries load it.
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      bwr_o <= 1'b0;
    end else begin
      bwr_o <= cv_o && cwr_q;
    end
    bi_o <= f_sat8(sh_i);
    bq_o <= f_sat8(sh_q);
  end

endmodule
