// ===========================================================================
// mspa_fringe_rotator.sv -- fringe rotator of one antenna path
// ===========================================================================

module mspa_fringe_rotator
  import mspa_tables_pkg::*;
(
  input  logic              clk_i,
  input  logic [7:0]        idx_i,   // theta[15:8], in the cycle the filter output is formed
  input  logic signed [8:0] fi_i,    // filter output register
  input  logic signed [8:0] fq_i,
  input  logic signed [9:0] fs_i,    // fI + fQ
  output logic signed [8:0] yi_o,
  output logic signed [8:0] yq_o
);

  localparam int W = 18;             // yI and yQ are bits [17:9] of the sums

  // ---------------------------------------------------------------------
  // Table look-up
  // ---------------------------------------------------------------------
  // With A = Q[r] and B = Q[64-r], every quadrant makes c one of +-A, +-B
  // and the product terms -s-c and s-c one of +-(A+B), +-(A-B). The sums and
  // differences are tables of their own, and a negative term is carried as
  // its one's complement and a flag, so no adder follows the look-up.
  function automatic logic [64:0][10:0] f_sums();
    logic [64:0][10:0] table_q;
    for (int r = 0; r <= 64; r++) begin
      table_q[r] = 11'(SINE_QUARTER[r]) + 11'(SINE_QUARTER[64-r]);
    end
    return table_q;
  endfunction

  function automatic logic [64:0][10:0] f_diffs();
    logic [64:0][10:0] table_q;
    for (int r = 0; r <= 64; r++) begin
      table_q[r] = 11'(SINE_QUARTER[r]) - 11'(SINE_QUARTER[64-r]);
    end
    return table_q;
  endfunction

  localparam logic [64:0][10:0] SUMS  = f_sums();
  localparam logic [64:0][10:0] DIFFS = f_diffs();

  logic [1:0]  quadrant;
  logic [5:0]  r;
  logic [6:0]  rr;
  logic [9:0]  qa;
  logic [9:0]  qb;
  logic [10:0] sum_ab;
  logic [10:0] diff_ab;
  logic        c_neg;
  logic        nsc_neg;
  logic        smc_neg;

  assign quadrant = idx_i[7:6];
  assign r        = idx_i[5:0];
  assign rr       = 7'd64 - {1'b0, r};
  assign qa       = 10'(SINE_QUARTER[{1'b0, r}]);
  assign qb       = 10'(SINE_QUARTER[rr]);
  assign sum_ab   = SUMS[r];
  assign diff_ab  = DIFFS[r];

  // c:      q0  B, q1 -A, q2 -B, q3  A
  // -s - c: q0 -(A+B), q1 A-B, q2 A+B, q3 -(A-B)
  // s - c:  q0 A-B, q1 A+B, q2 -(A-B), q3 -(A+B)
  assign c_neg   = quadrant[1] ^ quadrant[0];
  assign nsc_neg = ~(quadrant[1] ^ quadrant[0]);
  assign smc_neg = quadrant[1];

  logic [9:0]  c_q;      // c as (one's complement if negative) and flag
  logic        c_neg_q;
  logic [10:0] nsc_q;
  logic        nsc_neg_q;
  logic [10:0] smc_q;
  logic        smc_neg_q;

  always_ff @(posedge clk_i) begin
    c_q       <= (quadrant[0] ? qa : qb) ^ {10{c_neg}};
    c_neg_q   <= c_neg;
    nsc_q     <= (quadrant[0] ? diff_ab : sum_ab) ^ {11{nsc_neg}};
    nsc_neg_q <= nsc_neg;
    smc_q     <= (quadrant[0] ? sum_ab : diff_ab) ^ {11{smc_neg}};
    smc_neg_q <= smc_neg;
  end

  // ---------------------------------------------------------------------
  // Products in carry-save form
  // ---------------------------------------------------------------------
  //   k1 = c * (fI + fQ),  k2 = fI * (-s - c),  k3 = fQ * (c - s)
  //   yI = (k1 - k3 + 256) >>> 9,  yQ = (k1 + k2 + 256) >>> 9
  // A product with a negative term x is (~x) * f + f, with f masked.

  // 3:2 compression of up to 12 rows down to a sum and a carry row
  function automatic logic [1:0][W-1:0] f_compress(input logic [11:0][W-1:0] rows, input int used);
    logic [11:0][W-1:0] level;
    logic [11:0][W-1:0] next;
    int                 count;
    int                 filled;
    level = rows;
    count = used;
    for (int step = 0; step < 6; step++) begin
      next   = '0;
      filled = 0;
      for (int i = 0; i < 12; i += 3) begin
        if (i + 2 < count) begin
          next[filled]     = level[i] ^ level[i+1] ^ level[i+2];
          next[filled + 1] = ((level[i] & level[i+1]) | (level[i] & level[i+2])
                              | (level[i+1] & level[i+2])) << 1;
          filled = filled + 2;
        end else begin
          for (int k = 0; k < 2; k++) begin
            if (i + k < count) begin
              next[filled] = level[i+k];
              filled = filled + 1;
            end
          end
        end
      end
      if (count > 2) begin
        level = next;
        count = filled;
      end
    end
    return {level[1], level[0]};
  endfunction

  // Offsets of the inverted top bits, summed with the rounding term
  localparam int K1_OFFSET = -(2 ** 9) * (2 ** 10 - 1) - (2 ** 9);
  localparam int K_OFFSET  = -(2 ** 10) * (2 ** 9 - 1) - (2 ** 8);
  localparam logic [W-1:0] SUM_OFFSET = W'(K1_OFFSET + K_OFFSET + 256);

  // c (10 bits) times fI + fQ (10 bits), plus fI + fQ when c is negative
  function automatic logic [11:0][W-1:0] f_k1_rows(input logic [9:0] x, input logic neg,
                                                   input logic [9:0] f);
    logic [11:0][W-1:0] rows;
    logic [9:0]         part;
    for (int i = 0; i < 10; i++) begin
      part    = f[i] ? ((i == 9) ? ~x : x) : 10'd0;
      part[9] = ~part[9];
      rows[i] = W'(part) << i;
    end
    rows[10] = W'(f[9]) << 9;
    part     = neg ? f : 10'd0;
    part[9]  = ~part[9];
    rows[11] = W'(part);
    return rows;
  endfunction

  // a term of 11 bits times fI or fQ (9 bits), plus f when the term is negative
  function automatic logic [11:0][W-1:0] f_k_rows(input logic [10:0] x, input logic neg,
                                                  input logic [8:0] f);
    logic [11:0][W-1:0] rows;
    logic [10:0]        part;
    logic [8:0]         extra;
    for (int i = 0; i < 9; i++) begin
      part     = f[i] ? ((i == 8) ? ~x : x) : 11'd0;
      part[10] = ~part[10];
      rows[i]  = W'(part) << i;
    end
    rows[9]  = W'(f[8]) << 8;
    extra    = neg ? f : 9'd0;
    extra[8] = ~extra[8];
    rows[10] = W'(extra);
    rows[11] = '0;
    return rows;
  endfunction

  logic [1:0][W-1:0] k1;
  logic [1:0][W-1:0] k2;
  logic [1:0][W-1:0] k3;
  logic [1:0][W-1:0] sum_i;
  logic [1:0][W-1:0] sum_q;

  always_comb begin
    k1    = f_compress(f_k1_rows(c_q, c_neg_q, fs_i), 12);
    k3    = f_compress(f_k_rows(smc_q, smc_neg_q, fq_i), 11);
    k2    = f_compress(f_k_rows(nsc_q, nsc_neg_q, fi_i), 11);
    sum_i = f_compress({{7{W'(0)}}, SUM_OFFSET, k1, k3}, 5);
    sum_q = f_compress({{7{W'(0)}}, SUM_OFFSET, k1, k2}, 5);
  end

  // Only bits 17:9 of the sums are kept, so the low nine bits are added
  // here and only their carry is registered.
  logic [9:0]   low_i;
  logic [9:0]   low_q;
  logic [W-1:9] si_q;
  logic [W-1:9] ci_q;
  logic         cyi_q;
  logic [W-1:9] sq_q;
  logic [W-1:9] cq_q;
  logic         cyq_q;
  logic         unused_low;

  assign low_i      = {1'b0, sum_i[0][8:0]} + {1'b0, sum_i[1][8:0]};
  assign low_q      = {1'b0, sum_q[0][8:0]} + {1'b0, sum_q[1][8:0]};
  assign unused_low = ^{low_i[8:0], low_q[8:0]};

  always_ff @(posedge clk_i) begin
    si_q  <= sum_i[0][W-1:9];
    ci_q  <= sum_i[1][W-1:9];
    cyi_q <= low_i[9];
    sq_q  <= sum_q[0][W-1:9];
    cq_q  <= sum_q[1][W-1:9];
    cyq_q <= low_q[9];
  end

  // ---------------------------------------------------------------------
  // Carry-propagate adds
  // ---------------------------------------------------------------------
  always_ff @(posedge clk_i) begin
    yi_o <= si_q + ci_q + {8'd0, cyi_q};
    yq_o <= sq_q + cq_q + {8'd0, cyq_q};
  end

endmodule
