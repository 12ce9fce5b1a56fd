// ===========================================================================
// mspa_phase_estimator.sv -- residual phase estimator and antenna trims
// ===========================================================================

module mspa_phase_estimator
  import mspa_pkg::*;
#(
  localparam int APA = 4 / ANTENNA_PATHS
) (
  input  logic              clk_i,
  input  logic              rst_i,
  input  logic              test_en_i,
  input  logic              start_i,     // start epoch: clear trims, signs, accumulators
  input  logic              flush_i,
  input  logic              enable_i,
  input  logic [7:0]        step_i,
  // issue stage
  input  logic              is_new_i,    // a sample is issued in this cycle
  input  logic              is_bs_i,     // it is the first sample of a block
  output logic [15:0]       trim_q_o [4],
  output logic [15:0]       trim_add_o [4],  // trim_q_o + trim_add_o + trim_inc_o is the
  output logic              trim_inc_o [4],  // trim of the sample issued now
  // C stage
  input  logic              cv_i,
  input  logic              cbs_i,
  input  logic [3:0]        ctk_i,
  input  logic signed [10:0] si_i,
  input  logic signed [10:0] sq_i,
  input  logic signed [8:0] cyi_i [4],
  input  logic signed [8:0] cyq_i [4]
);

  localparam int PW = 21;             // product width
  localparam int RN = 13;             // rows of yQ*SI - yI*SQ

  // ---------------------------------------------------------------------
  // Product arithmetic
  // ---------------------------------------------------------------------

  // Radix-4 Booth rows of +-x * f, with x = SI or SQ and f = yQ or yI,
  // modulo 2^PW. Each row is inverted where its digit is negative and gets
  // its +1 in a free bit of the next row, and its sign extension is
  // replaced by an inverted top bit.
  function automatic logic [5:0][PW-1:0] f_booth(input logic [10:0] x, input logic neg_all,
                                                 input logic [8:0] f);
    logic [5:0][PW-1:0] rows;
    logic [10:0]        y;
    logic [11:0]        mag;
    logic [11:0]        part;
    logic               neg;
    logic               one;
    logic               two;
    logic               neg_last;
    y        = {f[8], f, 1'b0};
    rows     = '0;
    neg_last = 1'b0;
    for (int i = 0; i < 5; i++) begin
      one  = y[2*i+1] ^ y[2*i];
      two  = (y[2*i+2] & ~y[2*i+1] & ~y[2*i]) | (~y[2*i+2] & y[2*i+1] & y[2*i]);
      neg  = (y[2*i+2] & ~(y[2*i+1] & y[2*i])) ^ neg_all;
      mag  = one ? {x[10], x} : (two ? {x, 1'b0} : 12'd0);
      part = neg ? ~mag : mag;
      part[11] = ~part[11];
      rows[i] = PW'(part) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = neg_last;
      end
      neg_last = neg;
    end
    rows[5] = PW'(neg_last) << 8;
    return rows;
  endfunction

  // offsets of the inverted top bits of both products
  localparam logic [PW-1:0] OFFSET = PW'(2 * (-(2 ** 11) * ((4 ** 5 - 1) / 3)));

  // 3:2 compression of the rows down to a sum and a carry row
  function automatic logic [1:0][PW-1:0] f_compress(input logic [RN-1:0][PW-1:0] rows);
    logic [RN-1:0][PW-1:0] level;
    logic [RN-1:0][PW-1:0] next;
    int                    count;
    int                    filled;
    level = rows;
    count = RN;
    for (int step = 0; step < 8; step++) begin
      next   = '0;
      filled = 0;
      for (int i = 0; i < RN; i += 3) begin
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

  // ---------------------------------------------------------------------
  // Trims
  // ---------------------------------------------------------------------
  logic [15:0]        trim_q [4];
  logic [1:0]         sgn_q  [4];   // 01 positive, 11 negative, 00 zero
  logic [11:0]        acc_lo_q [4];
  logic [11:0]        acc_hi_q [4];

  // The trims step when the first sample of a block is issued. A step down
  // is given as the inverted step and a carry-in.
  for (genvar a = 0; a < 4; a++) begin : g_trim
    logic stp;
    assign stp = enable_i && is_bs_i && sgn_q[a][0];
    assign trim_add_o[a] = !stp ? 16'd0 : (sgn_q[a][1] ? ~{8'd0, step_i} : {8'd0, step_i});
    assign trim_inc_o[a] = stp && sgn_q[a][1];
    assign trim_q_o[a]   = trim_q[a];

    logic gclk;

    mspa_clock_gate u_cg (
      .clk_i     (clk_i),
      .en_i      (rst_i || start_i || is_new_i),
      .test_en_i (test_en_i),
      .gclk_o    (gclk)
    );

    logic [15:0] q;

    always_ff @(posedge gclk) begin
      if (rst_i || start_i) begin
        q <= 16'd0;
      end else begin
        q <= q + trim_add_o[a] + {15'd0, trim_inc_o[a]};
      end
    end

    assign trim_q[a] = q;
  end

  // ---------------------------------------------------------------------
  // Phase of the estimator units
  // ---------------------------------------------------------------------
  // Unit p serves antenna p*APA + ph in the ph-th cycle after the C stage
  // was loaded, because the combiner holds the y of that antenna only until
  // the end of that cycle.
  logic       eact;
  logic [1:0] eph;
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

  // ---------------------------------------------------------------------
  // Products: carry-save, then the carry-propagate add and the shift
  // ---------------------------------------------------------------------
  logic                     p1v_q;
  logic [1:0]               p1ph_q;
  logic                     p1bs_q;
  logic [ANTENNA_PATHS-1:0] p1tk_q;
  logic [PW-1:6]            p1_sum_q   [ANTENNA_PATHS];
  logic [PW-1:6]            p1_carry_q [ANTENNA_PATHS];
  logic                     p1_low_q   [ANTENNA_PATHS];   // carry out of bits 5:0

  logic                     p2v_q;
  logic [1:0]               p2ph_q;
  logic                     p2bs_q;
  logic [ANTENNA_PATHS-1:0] p2tk_q;
  logic [14:0]              pc_q [ANTENNA_PATHS];    // (yQ*SI - yI*SQ) >>> 6

  for (genvar p = 0; p < ANTENNA_PATHS; p++) begin : g_unit
    logic [1:0]            a;
    logic [RN-1:0][PW-1:0] rows;
    logic [1:0][PW-1:0]    total;
    logic [6:0]            low;
    logic                  unused_low;

    assign a = 2'(p * APA) + eph;

    // yQ*SI - yI*SQ
    always_comb begin
      rows  = {OFFSET, f_booth(sq_i, 1'b1, cyi_i[a]), f_booth(si_i, 1'b0, cyq_i[a])};
      total = f_compress(rows);
    end

    // the shift drops bits 5:0, so only their carry is kept
    assign low        = {1'b0, total[0][5:0]} + {1'b0, total[1][5:0]};
    assign unused_low = ^low[5:0];

    always_ff @(posedge clk_i) begin
      p1_sum_q[p]   <= total[0][PW-1:6];
      p1_carry_q[p] <= total[1][PW-1:6];
      p1_low_q[p]   <= low[6];
      p1tk_q[p]     <= ctk_i[a];
    end

    always_ff @(posedge clk_i) begin
      pc_q[p]   <= p1_sum_q[p] + p1_carry_q[p] + {14'd0, p1_low_q[p]};
      p2tk_q[p] <= p1tk_q[p];
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i || flush_i) begin
      p1v_q <= 1'b0;
      p2v_q <= 1'b0;
    end else begin
      p1v_q <= eact;
      p2v_q <= p1v_q;
    end
    p1ph_q <= eph;
    p1bs_q <= cbs_i;
    p2ph_q <= p1ph_q;
    p2bs_q <= p1bs_q;
  end

  // ---------------------------------------------------------------------
  // Accumulators: low half, then high half a cycle later
  // ---------------------------------------------------------------------
  // The sign of a finished block is taken in two parts, each in the cycle
  // in which its half is complete, so that one sample per cycle also works.
  for (genvar a = 0; a < 4; a++) begin : g_acc
    localparam int P  = a / APA;
    localparam int PH = a % APA;

    logic        low_mine;
    logic [14:0] addend;
    logic [11:0] base_lo;
    logic [12:0] sum_lo;
    logic        high_mine_q;
    logic        high_bs_q;
    logic [2:0]  high_addend_q;
    logic        carry_q;
    logic        low_nonzero_q;
    logic [11:0] base_hi;

    assign low_mine = p2v_q && (p2ph_q == 2'(PH));
    assign addend   = p2tk_q[P] ? pc_q[P] : 15'd0;
    assign base_lo  = p2bs_q ? 12'd0 : acc_lo_q[a];
    assign sum_lo   = {1'b0, base_lo} + {1'b0, addend[11:0]};
    assign base_hi  = high_bs_q ? 12'd0 : acc_hi_q[a];

    // A flush that stops the engine lets the high half finish, so the
    // accumulator never holds half a sample.
    always_ff @(posedge clk_i) begin
      if (rst_i || start_i) begin
        high_mine_q <= 1'b0;
      end else begin
        high_mine_q <= low_mine;
      end
      high_bs_q     <= p2bs_q;
      high_addend_q <= addend[14:12];
      carry_q       <= sum_lo[12];
      low_nonzero_q <= (acc_lo_q[a] != 12'd0);
    end

    always_ff @(posedge clk_i) begin
      if (rst_i || start_i) begin
        acc_lo_q[a] <= 12'd0;
        acc_hi_q[a] <= 12'd0;
        sgn_q[a]    <= 2'b00;
      end else begin
        if (low_mine) begin
          acc_lo_q[a] <= sum_lo[11:0];
        end
        if (high_mine_q) begin
          acc_hi_q[a] <= base_hi + {{9{high_addend_q[2]}}, high_addend_q} + {11'd0, carry_q};
          if (high_bs_q) begin
            sgn_q[a] <= (!low_nonzero_q && (acc_hi_q[a] == 12'd0)) ? 2'b00
                        : (acc_hi_q[a][11] ? 2'b11 : 2'b01);
          end
        end
      end
    end
  end

endmodule
