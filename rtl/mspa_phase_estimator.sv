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
// - the issue (is_new_i, is_bs_i): the trims step with the sign saved at
//   the end of block j-1, and trim_o already gives the stepped value for the
//   phase of that sample;
// - the accumulate stage of each antenna (a product stage in its phase,
//   cbs_i, then the accumulation a cycle later): the sign of A(j) is saved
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
  input  logic              is_new_i,    // a sample is issued in this cycle
  input  logic              is_bs_i,     // it is the first sample of a block
  output logic [15:0]       trim_o [4],  // trim for the sample issued in this cycle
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

  // ripple-carry helpers, written out so that synthesis keeps them small
  function automatic logic [23:0] f_add24(input logic [23:0] x, input logic [23:0] y);
    logic [23:0] r;
    logic        c;
    c = 1'b0;
    for (int i = 0; i < 24; i++) begin
      r[i] = x[i] ^ y[i] ^ c;
      c    = (x[i] & y[i]) | (c & (x[i] ^ y[i]));
    end
    return r;
  endfunction

  function automatic logic [15:0] f_add16(input logic [15:0] x, input logic [15:0] y, input logic ci);
    logic [15:0] r;
    logic        c;
    c = ci;
    for (int i = 0; i < 16; i++) begin
      r[i] = x[i] ^ y[i] ^ c;
      c    = (x[i] & y[i]) | (c & (x[i] ^ y[i]));
    end
    return r;
  endfunction

  // ---------------------------------------------------------------------
  // trims: stepped when the first sample of a block is issued
  // ---------------------------------------------------------------------
  for (genvar a = 0; a < 4; a++) begin : g_trim
    logic        stp;    // step in this sample
    logic        neg;    // ... downwards
    assign stp = enable_i && is_bs_i && sgn_q[a][0];
    assign neg = sgn_q[a][1];
    assign trim_o[a]   = stp ? f_add16(trim_q[a], neg ? ~{8'd0, step_i} : {8'd0, step_i}, neg) : trim_q[a];
    assign trim_q_o[a] = trim_q[a];

    always_ff @(posedge clk_i) begin
      if (rst_i || start_i) begin
        trim_q[a] <= 16'd0;
      end else if (is_new_i) begin
        trim_q[a] <= trim_o[a];
      end
    end
  end

  // ---------------------------------------------------------------------
  // accumulation: product stage (the phase of the antenna) and accumulate
  // stage (the cycle after)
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

  logic                      pv_q;                    // product stage was valid
  logic [1:0]                pph_q;
  logic                      pbs_q;
  logic [ANTENNA_PATHS-1:0]  ptk_q;
  logic signed [14:0]        pc_q [ANTENNA_PATHS];    // (yQ*SI - yI*SQ) >>> 6

  for (genvar p = 0; p < ANTENNA_PATHS; p++) begin : g_unit
    logic [1:0]         a;
    logic signed [20:0] p_q_si;
    logic signed [20:0] p_i_sq;
    logic signed [20:0] diff;
    assign a = 2'(p * APA) + eph;
    always_comb begin
      p_q_si = 21'(cyq_i[a] * si_i);
      p_i_sq = 21'(cyi_i[a] * sq_i);
      diff   = p_q_si - p_i_sq;
    end
    always_ff @(posedge clk_i) begin
      pc_q[p]  <= 15'(diff >>> 6);
      ptk_q[p] <= ctk_i[a];
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i || flush_i) begin
      pv_q <= 1'b0;
    end else begin
      pv_q <= eact;
    end
    pph_q <= eph;
    pbs_q <= cbs_i;
  end

  for (genvar a = 0; a < 4; a++) begin : g_acc
    localparam int P  = a / APA;
    localparam int PH = a % APA;
    logic               mine;
    logic signed [23:0] base;
    assign mine = pv_q && (pph_q == 2'(PH));
    assign base = pbs_q ? 24'sd0 : acc_q[a];

    always_ff @(posedge clk_i) begin
      if (rst_i || start_i) begin
        sgn_q[a] <= 2'b00;
        acc_q[a] <= 24'sd0;
      end else if (mine) begin
        if (pbs_q) begin
          sgn_q[a] <= (acc_q[a] == 24'sd0) ? 2'b00 : (acc_q[a][23] ? 2'b11 : 2'b01);
        end
        acc_q[a] <= ptk_q[P] ? f_add24(base, 24'(pc_q[P])) : base;
      end
    end
  end

endmodule
