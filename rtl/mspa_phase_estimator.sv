// ===========================================================================
// mspa_phase_estimator.sv -- residual phase estimator and antenna trims
// ===========================================================================
// For each antenna taking part in a sample (spec 5.8):
//
//     A_a += (yQ_a * SI - yI_a * SQ) >>> 6        24-bit signed
//
// Blocks of 2^L samples by n; A_a clears at the start of each block. The trim
// used in block j+1 is T_a(j) + step * sgn(A_a(j-1)) when enabled.
//
// The accumulation is shared like the antenna paths: ANTENNA_PATHS units,
// unit p serves antenna p*APA + ph in the ph-th cycle after the C stage was
// loaded (cv_i). The combiner keeps yI, yQ of antenna p*APA + ph until the
// end of exactly that cycle, and SI, SQ for APA cycles.
//
// Two points of the sample pipeline see a block start:
// - the issue stage (is_new_i, is_bs_i): the trims step with the sign saved
//   at the end of block j-1, and trim_o already gives the stepped value for
//   the phase of that sample;
// - the estimator phase of each antenna (cbs_i): the sign of A(j) is saved
//   and A restarts.
// The estimator sees the last sample of block j long before the issue of
// the first sample of block j+2 (2^L >= 16 samples), so the saved sign is
// always that of block j-1 when the trims step into block j+1.

module mspa_phase_estimator
  import mspa_pkg::*;
#(
  localparam int APA = 4 / ANTENNA_PATHS
) (
  input  logic              clk_i,
  input  logic              rst_i,
  input  logic              start_i,     // start epoch: clear trims, signs, accumulators
  input  logic              flush_i,
  input  logic              enable_i,
  input  logic [7:0]        step_i,
  // issue stage
  input  logic              is_new_i,
  input  logic              is_bs_i,
  output logic [15:0]       trim_o [4],  // trim for the sample in the issue stage
  output logic [15:0]       trim_q_o [4],
  // C stage
  input  logic              cv_i,
  input  logic              cbs_i,
  input  logic [3:0]        ctk_i,
  input  logic signed [10:0] si_i,
  input  logic signed [10:0] sq_i,
  input  logic signed [8:0] cyi_i [4],
  input  logic signed [8:0] cyq_i [4]
);

  logic [15:0]        trim_q [4];
  logic [1:0]         sgn_q  [4];   // 01 positive, 11 negative, 00 zero
  logic signed [23:0] acc_q  [4];

  // ---------------------------------------------------------------------
  // trims
  // ---------------------------------------------------------------------
  for (genvar a = 0; a < 4; a++) begin : g_trim
    logic [15:0] delta;
    always_comb begin
      delta = 16'd0;
      if (enable_i && is_new_i && is_bs_i) begin
        if (sgn_q[a] == 2'b01) begin
          delta = {8'd0, step_i};
        end else if (sgn_q[a] == 2'b11) begin
          delta = -{8'd0, step_i};
        end
      end
    end
    assign trim_o[a]   = trim_q[a] + delta;
    assign trim_q_o[a] = trim_q[a];

    always_ff @(posedge clk_i) begin
      if (rst_i || start_i) begin
        trim_q[a] <= 16'd0;
      end else begin
        trim_q[a] <= trim_o[a];
      end
    end
  end

  // ---------------------------------------------------------------------
  // accumulation phases
  // ---------------------------------------------------------------------
  logic       eact;     // an estimator phase runs in this cycle
  logic [1:0] eph;      // its phase
  logic       eact_q;
  logic [1:0] eph_q;

  assign eact = cv_i || eact_q;
  assign eph  = cv_i ? 2'd0 : eph_q;

  always_ff @(posedge clk_i) begin
    if (rst_i || flush_i) begin
      eact_q <= 1'b0;
      eph_q  <= 2'd0;
    end else begin
      eact_q <= eact && (eph != 2'(APA - 1));
      eph_q  <= eph + 2'd1;
    end
  end

  logic signed [23:0] u_sum  [ANTENNA_PATHS];

  for (genvar p = 0; p < ANTENNA_PATHS; p++) begin : g_unit
    logic [1:0]         a;
    logic signed [20:0] p_q_si;
    logic signed [20:0] p_i_sq;
    logic signed [20:0] diff;
    logic signed [23:0] contrib;
    logic signed [23:0] base;
    assign a = 2'(p * APA) + eph;
    always_comb begin
      p_q_si   = 21'(cyq_i[a] * si_i);
      p_i_sq   = 21'(cyi_i[a] * sq_i);
      diff     = p_q_si - p_i_sq;
      contrib  = 24'(diff >>> 6);
      base     = cbs_i ? 24'sd0 : acc_q[a];
      u_sum[p] = ctk_i[a] ? base + contrib : base;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_acc
    localparam int P  = a / APA;
    localparam int PH = a % APA;
    logic mine;
    assign mine = eact && (eph == 2'(PH));

    always_ff @(posedge clk_i) begin
      if (rst_i || start_i) begin
        sgn_q[a] <= 2'b00;
        acc_q[a] <= 24'sd0;
      end else if (mine) begin
        if (cbs_i) begin
          sgn_q[a] <= (acc_q[a] == 24'sd0) ? 2'b00 : (acc_q[a][23] ? 2'b11 : 2'b01);
        end
        acc_q[a] <= u_sum[P];
      end
    end
  end

endmodule
