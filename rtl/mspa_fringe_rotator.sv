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
  // and the product terms -s-c and s-c one of +-(A+B), +-(A-B). Each term
  // is looked up as a magnitude and a sign, and the sign is applied inside
  // the multiplier, so no adder follows the look-up.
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
      table_q[r] = (SINE_QUARTER[r] < SINE_QUARTER[64-r]) ? 11'(SINE_QUARTER[64-r]) - 11'(SINE_QUARTER[r])
                                                           : 11'(SINE_QUARTER[r]) - 11'(SINE_QUARTER[64-r]);
    end
    return table_q;
  endfunction

  function automatic logic [64:0] f_diff_signs();
    logic [64:0] table_q;
    for (int r = 0; r <= 64; r++) begin
      table_q[r] = (SINE_QUARTER[r] < SINE_QUARTER[64-r]);
    end
    return table_q;
  endfunction

  localparam logic [64:0][10:0] SUMS       = f_sums();
  localparam logic [64:0][10:0] DIFFS      = f_diffs();       // |A - B|
  localparam logic [64:0]       DIFF_SIGNS = f_diff_signs();  // A < B

  logic [1:0]  quadrant;
  logic [5:0]  r;
  logic [6:0]  rr;
  logic [9:0]  qa;
  logic [9:0]  qb;
  logic [10:0] sum_ab;
  logic [10:0] diff_ab;
  logic        diff_neg;

  assign quadrant = idx_i[7:6];
  assign r        = idx_i[5:0];
  assign rr       = 7'd64 - {1'b0, r};
  assign qa       = 10'(SINE_QUARTER[{1'b0, r}]);
  assign qb       = 10'(SINE_QUARTER[rr]);
  assign sum_ab   = SUMS[{1'b0, r}];
  assign diff_ab  = DIFFS[{1'b0, r}];
  assign diff_neg = DIFF_SIGNS[{1'b0, r}];

  // c:      q0  B, q1 -A, q2 -B, q3  A
  // -s - c: q0 -(A+B), q1 A-B, q2 A+B, q3 -(A-B)
  // s - c:  q0 A-B, q1 A+B, q2 -(A-B), q3 -(A+B)
  logic [10:0] c_q;
  logic        c_neg_q;
  logic [10:0] nsc_q;
  logic        nsc_neg_q;
  logic [10:0] smc_q;
  logic        smc_neg_q;

  always_ff @(posedge clk_i) begin
    c_q       <= {1'b0, quadrant[0] ? qa : qb};
    c_neg_q   <= quadrant[1] ^ quadrant[0];
    nsc_q     <= quadrant[0] ? diff_ab : sum_ab;
    nsc_neg_q <= quadrant[0] ? (diff_neg ^ quadrant[1]) : ~quadrant[1];
    smc_q     <= quadrant[0] ? sum_ab : diff_ab;
    smc_neg_q <= quadrant[0] ? quadrant[1] : (diff_neg ^ quadrant[1]);
  end

  // ---------------------------------------------------------------------
  // Products in carry-save form
  // ---------------------------------------------------------------------
  //   k1 = c * (fI + fQ),  k2 = fI * (-s - c),  k3 = fQ * (c - s)
  //   yI = (k1 - k3 + 256) >>> 9,  yQ = (k1 + k2 + 256) >>> 9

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

  // Radix-4 Booth rows of +-x * f, x an 11-bit term, f 10 bits. A negative
  // term flips the sign of every digit. Each row is inverted where its
  // digit is negative and gets its +1 in a free bit of the next row, and
  // its sign extension is replaced by an inverted top bit.
  function automatic logic [11:0][W-1:0] f_booth(input logic [10:0] x, input logic neg_all,
                                                 input logic [9:0] f);
    logic [11:0][W-1:0] rows;
    logic [10:0]        y;
    logic [11:0]        mag;
    logic [11:0]        part;
    logic               neg;
    logic               one;
    logic               two;
    logic               neg_last;
    y        = {f, 1'b0};
    rows     = '0;
    neg_last = 1'b0;
    for (int i = 0; i < 5; i++) begin
      one  = y[2*i+1] ^ y[2*i];
      two  = (y[2*i+2] & ~y[2*i+1] & ~y[2*i]) | (~y[2*i+2] & y[2*i+1] & y[2*i]);
      neg  = (y[2*i+2] & ~(y[2*i+1] & y[2*i])) ^ neg_all;
      mag  = one ? {x[10], x} : (two ? {x, 1'b0} : 12'd0);
      part = neg ? ~mag : mag;
      part[11] = ~part[11];
      rows[i] = W'(part) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = neg_last;
      end
      neg_last = neg;
    end
    rows[5] = W'(neg_last) << 8;
    return rows;
  endfunction

  // offsets of the inverted top bits of both products, and the rounding term
  localparam logic [W-1:0] SUM_OFFSET = W'(2 * (-(2 ** 11) * ((4 ** 5 - 1) / 3)) + 256);

  logic [1:0][W-1:0] k1;
  logic [1:0][W-1:0] k2;
  logic [1:0][W-1:0] k3;
  logic [1:0][W-1:0] sum_i;
  logic [1:0][W-1:0] sum_q;

  always_comb begin
    k1    = f_compress(f_booth(c_q, c_neg_q, fs_i), 6);
    k3    = f_compress(f_booth(smc_q, smc_neg_q, {fq_i[8], fq_i}), 6);
    k2    = f_compress(f_booth(nsc_q, nsc_neg_q, {fi_i[8], fi_i}), 6);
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
