// ===========================================================================
// mspa_engine.sv -- beam engine of one spacecraft
// ===========================================================================

module mspa_engine
  import mspa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         xbar_slot_open,
  input  logic [1:0]   xbar_slot_antenna,
  output logic         xbar_req_valid,
  output logic [1:0]   xbar_req_antenna,
  output logic [9:0]   xbar_req_word,
  input  logic         xbar_rsp_valid,
  input  logic [1:0]   xbar_rsp_antenna,
  input  logic [9:0]   xbar_rsp_word,
  input  logic [63:0]  xbar_rsp_data,
  input  logic [115:0] buf_word_count,
  input  logic [3:0]   buf_antenna_valid,
  input  logic         epoch,
  input  logic [127:0] epoch_count,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [7:0]   beam_i,
  output logic [7:0]   beam_q,
  output logic         beam_valid,
  input  logic [3:0]   beam_space
);

  localparam int AP  = ANTENNA_PATHS;
  localparam int APA = 4 / AP;

  // Steps of the sequence that follows an epoch with a returning antenna:
  // the origins are written at the end of step 1 and O - G at the end of
  // step 2, the head sample is recomputed with them in steps 3 and 4, and
  // with one cycle per sample the sample behind it in step 4.
  localparam logic [2:0] RC_ORIGIN = 3'd1;
  localparam logic [2:0] RC_HEAD   = 3'd3;
  localparam logic [2:0] RC_LAST   = 3'd4;

  // ripple-carry a + b + ci, kept small on purpose: no chain is longer
  // than 16 bits
  function automatic logic [16:0] f_add16(input logic [15:0] x, input logic [15:0] y, input logic ci);
    logic [16:0] r;
    logic        c;
    c = ci;
    for (int i = 0; i < 16; i++) begin
      r[i] = x[i] ^ y[i] ^ c;
      c    = (x[i] & y[i]) | (c & (x[i] ^ y[i]));
    end
    r[16] = c;
    return r;
  endfunction

  if (!(AP == 1 || AP == 2 || AP == 4)) begin : g_bad_paths
    $error("mspa_engine: ANTENNA_PATHS must be 1, 2 or 4");
  end

  // The flow stitches the scan chains.
  assign scan_out = 2'b00;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // ---------------------------------------------------------------------
  // Reset and epoch inputs
  // ---------------------------------------------------------------------
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= ~rst_n;
  end

  logic        ep_q;
  logic [3:0]  av_q;
  logic [31:0] ec_q [4];
  logic        ec_gclk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ep_q <= 1'b0;
      av_q <= 4'd0;
    end else begin
      ep_q <= epoch;
      av_q <= buf_antenna_valid;
    end
  end

  mspa_clock_gate u_cg_ec (
    .clk_i     (core_clk),
    .en_i      (epoch),
    .test_en_i (scan_en),
    .gclk_o    (ec_gclk)
  );

  always_ff @(posedge ec_gclk) begin
    for (int a = 0; a < 4; a++) begin
      ec_q[a] <= epoch_count[32*a +: 32];
    end
  end

  // ---------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------
  logic [1:0]  cf_shift;
  logic        cf_est_en;
  logic [3:0]  cf_est_l;
  logic [7:0]  cf_est_step;
  logic [31:0] cf_start;

  // ---------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------
  logic        running_q;
  logic [3:0]  vview_q;
  logic [3:0]  vview_d;
  logic        running_d;
  logic [3:0]  cont;
  logic        start_ev;
  logic        ret_ev;
  logic        flush;

  assign cont      = vview_q & av_q;
  assign start_ev  = ep_q && (!running_q || (cont == 4'd0));
  assign ret_ev    = ep_q && !start_ev;
  assign vview_d   = ep_q ? av_q : (vview_q & av_q);
  assign running_d = start_ev ? (av_q != 4'd0) : (running_q && (vview_d != 4'd0));
  assign flush     = start_ev || (running_q && !running_d);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      running_q <= 1'b0;
      vview_q   <= 4'd0;
    end else begin
      running_q <= running_d;
      vview_q   <= vview_d;
    end
  end

  // ---------------------------------------------------------------------
  // Origins and admission counts
  // ---------------------------------------------------------------------
  // An antenna that gets a new origin takes O = EC + Y, G = EC and
  // O - G = Y, with Y = -START_TIME at a start and Y = O_v - EC_v for a
  // returning antenna. Y is kept as two operands, so that each half of O is
  // one three-input add: the low halves in the epoch cycle, the high halves
  // and the writes of O and G in the cycle after. O - G follows a cycle
  // later, from the kept operands, because nothing needs it sooner.
  logic [31:0] org_q   [4];
  logic [31:0] admit_q [4];
  logic [31:0] og_q    [4];
  logic [1:0]  vref;
  logic [3:0]  oupd_q;       // O and G written at the end of this cycle
  logic [3:0]  ogupd_q;      // O - G written at the end of this cycle
  logic        og_step_q;
  logic [31:0] y_first;
  logic [31:0] y_second;
  logic [31:0] y_first_q;
  logic [31:0] y_second_q;
  logic [15:0] og_lo_q;
  logic        og_cy_q;
  logic [16:0] og_lo;
  logic [16:0] og_hi;
  logic        y_gclk;

  always_comb begin
    vref = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (cont[a]) begin
        vref = 2'(a);
      end
    end
  end

  // operands of Y: ~START_TIME + 0 + 1, or ~EC_v + O_v + 1
  assign y_first  = start_ev ? ~cf_start : ~ec_q[vref];
  assign y_second = start_ev ? 32'd0 : org_q[vref];

  mspa_clock_gate u_cg_y (.clk_i(core_clk), .en_i(ep_q), .test_en_i(scan_en), .gclk_o(y_gclk));

  always_ff @(posedge y_gclk) begin
    y_first_q  <= y_first;
    y_second_q <= y_second;
  end

  assign og_lo = f_add16(y_first_q[15:0], y_second_q[15:0], 1'b1);
  assign og_hi = f_add16(y_first_q[31:16], y_second_q[31:16], og_cy_q);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      oupd_q    <= 4'd0;
      ogupd_q   <= 4'd0;
      og_step_q <= 1'b0;
    end else begin
      oupd_q    <= (start_ev ? 4'hF : (ret_ev ? ~vview_q : 4'd0)) & av_q;
      ogupd_q   <= oupd_q;
      og_step_q <= ep_q;
    end
    if (og_step_q) begin
      og_lo_q <= og_lo[15:0];
      og_cy_q <= og_lo[16];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_origin
    logic        gclk;
    logic        og_gclk;
    logic        lo_gclk;
    logic [15:0] lo_s;
    logic [15:0] lo_c;
    logic [16:0] lo_sum;
    logic [15:0] lo_q;
    logic [1:0]  cy_q;
    logic [15:0] hi_s;
    logic [15:0] hi_c;
    logic [16:0] hi_sum;

    // low half: EC + P + Q + 1, with both carries out of bit 15 kept
    assign lo_s   = ec_q[a][15:0] ^ y_first[15:0] ^ y_second[15:0];
    assign lo_c   = {(ec_q[a][14:0] & y_first[14:0]) | (ec_q[a][14:0] & y_second[14:0])
                     | (y_first[14:0] & y_second[14:0]), 1'b1};
    assign lo_sum = f_add16(lo_s, lo_c, 1'b0);

    mspa_clock_gate u_cg_lo (
      .clk_i     (core_clk),
      .en_i      (ep_q),
      .test_en_i (scan_en),
      .gclk_o    (lo_gclk)
    );

    always_ff @(posedge lo_gclk) begin
      lo_q <= lo_sum[15:0];
      cy_q <= {(ec_q[a][15] & y_first[15]) | (ec_q[a][15] & y_second[15]) | (y_first[15] & y_second[15]),
               lo_sum[16]};
    end

    // high half: EC + P + Q + the two carries of the low half
    assign hi_s   = ec_q[a][31:16] ^ y_first_q[31:16] ^ y_second_q[31:16];
    assign hi_c   = {(ec_q[a][30:16] & y_first_q[30:16]) | (ec_q[a][30:16] & y_second_q[30:16])
                     | (y_first_q[30:16] & y_second_q[30:16]), cy_q[0]};
    assign hi_sum = f_add16(hi_s, hi_c, cy_q[1]);

    mspa_clock_gate u_cg (
      .clk_i     (core_clk),
      .en_i      (oupd_q[a] || rst),
      .test_en_i (scan_en),
      .gclk_o    (gclk)
    );

    mspa_clock_gate u_cg_og (
      .clk_i     (core_clk),
      .en_i      (ogupd_q[a] || rst),
      .test_en_i (scan_en),
      .gclk_o    (og_gclk)
    );

    logic [31:0] o_q;
    logic [31:0] g_q;
    logic [31:0] og;
    always_ff @(posedge gclk) begin
      if (rst) begin
        o_q <= 32'd0;
        g_q <= 32'd0;
      end else begin
        o_q <= {hi_sum[15:0], lo_q};
        g_q <= ec_q[a];
      end
    end

    always_ff @(posedge og_gclk) begin
      if (rst) begin
        og <= 32'd0;
      end else begin
        og <= {og_hi[15:0], og_lo_q};
      end
    end

    assign org_q[a]   = o_q;
    assign admit_q[a] = g_q;
    assign og_q[a]    = og;

    logic unused_sum;
    assign unused_sum = hi_sum[16];
  end

  logic unused_og;
  assign unused_og = og_hi[16];

  // ---------------------------------------------------------------------
  // Evaluation E0 .. E3
  // ---------------------------------------------------------------------
  logic        en0;
  logic        en1;
  logic        en2;
  logic        en3;
  logic        v1_q;
  logic        v2_q;
  logic        v3_q;
  logic [3:0]  ld0;
  logic [3:0]  ld1_q;
  logic [3:0]  ld2_q;
  logic [3:0]  ld3_q;
  logic [3:0]  lded1_q;
  logic [3:0]  lded2_q;
  logic [3:0]  lded3_q;
  logic [3:0]  loaded;
  logic [3:0]  act_slot;
  logic [3:0]  seg_busy;
  logic        d1_take;
  logic        dec_ok;
  logic [31:0] n_eval_q;
  logic        n_eval_wrap_q;

  // With two or more cycles per sample the load and late decisions are
  // registered, so a sample is evaluated at most every other cycle and
  // never in the cycle after a start.
  if (APA == 1) begin : g_dec_now
    assign dec_ok = 1'b1;
  end else begin : g_dec_registered
    logic dec_ok_q;
    always_ff @(posedge core_clk) begin
      if (rst) begin
        dec_ok_q <= 1'b0;
      end else begin
        dec_ok_q <= !en0 && !start_ev;
      end
    end
    assign dec_ok = dec_ok_q;
  end

  assign en3 = v3_q && d1_take;
  assign en2 = v2_q && (!v3_q || en3);
  assign en1 = v1_q && (!v2_q || en2);
  assign en0 = running_q && !flush && (!v1_q || en1) && dec_ok;

  assign seg_busy = ({4{v1_q}} & ld1_q) | ({4{v2_q}} & ld2_q) | ({4{v3_q}} & ld3_q);

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      v1_q <= 1'b0;
      v2_q <= 1'b0;
      v3_q <= 1'b0;
    end else begin
      if (en0) begin
        v1_q <= 1'b1;
      end else if (en1) begin
        v1_q <= 1'b0;
      end
      if (en1) begin
        v2_q <= 1'b1;
      end else if (en2) begin
        v2_q <= 1'b0;
      end
      if (en2) begin
        v3_q <= 1'b1;
      end else if (en3) begin
        v3_q <= 1'b0;
      end
    end
  end

  // The index counts in halves. The high half steps on a flag that the low
  // half sets one count before it wraps.
  logic n_eval_gclk;

  mspa_clock_gate u_cg_ne (
    .clk_i     (core_clk),
    .en_i      (rst || start_ev || en0),
    .test_en_i (scan_en),
    .gclk_o    (n_eval_gclk)
  );

  always_ff @(posedge n_eval_gclk) begin
    if (rst) begin
      n_eval_q      <= 32'd0;
      n_eval_wrap_q <= 1'b0;
    end else if (start_ev) begin
      n_eval_q      <= cf_start;
      n_eval_wrap_q <= (cf_start[15:0] == 16'hFFFF);
    end else begin
      n_eval_q[15:0] <= n_eval_q[15:0] + 16'd1;
      if (n_eval_wrap_q) begin
        n_eval_q[31:16] <= n_eval_q[31:16] + 16'd1;
      end
      n_eval_wrap_q <= (n_eval_q[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge core_clk) begin
    if (en0) begin
      ld1_q   <= ld0;
      lded1_q <= loaded | ld0;
    end
    if (en1) begin
      ld2_q   <= ld1_q;
      lded2_q <= lded1_q;
    end
    if (en2) begin
      ld3_q   <= ld2_q;
      lded3_q <= lded2_q;
    end
  end

  logic [6:0][31:0] ns [4];
  logic [23:0] dly_hi    [4];
  logic [23:0] ph_hi     [4];
  logic [15:0] dly_state [4];

  for (genvar a = 0; a < 4; a++) begin : g_poly
    logic [31:0] coef [6];
    assign coef[0] = ns[a][1];
    assign coef[1] = ns[a][2];
    assign coef[2] = ns[a][3];
    assign coef[3] = ns[a][4];
    assign coef[4] = ns[a][5];
    assign coef[5] = ns[a][6];

    mspa_poly_eval u_poly (
      .clk_i     (core_clk),
      .test_en_i (scan_en),
      .en0_i     (en0 && (loaded[a] || ld0[a])),
      .en1_i     (en1 && lded1_q[a]),
      .en2_i     (en2 && lded2_q[a]),
      .en3_i     (en3 && lded3_q[a]),
      .ld0_i     (ld0[a]),
      .ld1_i     (ld1_q[a]),
      .ld2_i     (ld2_q[a]),
      .ld3_i     (ld3_q[a]),
      .coef_i    (coef),
      .dly_hi_o    (dly_hi[a]),
      .ph_hi_o     (ph_hi[a]),
      .dly_state_o (dly_state[a])
    );
  end

  // ---------------------------------------------------------------------
  // D1: k, u, phi and nk3 = n - 3 - k
  // ---------------------------------------------------------------------
  logic        d1v_q;
  logic [3:0]  d1_lded_q;
  logic [31:0] d1_nk3_q [4];
  logic [12:0] d1_kk_q  [4];   // k, 0 for an unloaded antenna
  logic [5:0]  d1_u_q   [4];
  logic [15:0] d1_phi_q [4];
  logic        d1_out;         // the D1 sample moves on in this cycle
  logic        d1_gclk;
  logic [31:0] n_d1_q;         // n of the sample in E3
  logic        n_d1_wrap_q;

  assign d1_take = !d1v_q || d1_out;

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      d1v_q <= 1'b0;
    end else if (en3) begin
      d1v_q <= 1'b1;
    end else if (d1_out) begin
      d1v_q <= 1'b0;
    end
  end

  logic n_d1_gclk;

  mspa_clock_gate u_cg_nd (
    .clk_i     (core_clk),
    .en_i      (rst || start_ev || en3),
    .test_en_i (scan_en),
    .gclk_o    (n_d1_gclk)
  );

  always_ff @(posedge n_d1_gclk) begin
    if (rst) begin
      n_d1_q      <= 32'd0;
      n_d1_wrap_q <= 1'b0;
    end else if (start_ev) begin
      n_d1_q      <= cf_start;
      n_d1_wrap_q <= (cf_start[15:0] == 16'hFFFF);
    end else begin
      n_d1_q[15:0] <= n_d1_q[15:0] + 16'd1;
      if (n_d1_wrap_q) begin
        n_d1_q[31:16] <= n_d1_q[31:16] + 16'd1;
      end
      n_d1_wrap_q <= (n_d1_q[15:0] == 16'hFFFE);
    end
  end

  // n - 3 - k borrows at most once from bit 13, because 3 + k < 2^13
  logic [16:0] n_low_3;      // n[12:0] - 3
  logic [16:0] n_low_max;    // n[12:0] - 3 - KMAX
  logic [16:0] n_high_m1;    // n[31:13] - 1, in two halves
  logic [16:0] n_high_m1_hi;
  logic [18:0] n_high;
  logic [18:0] n_high_dec;

  assign n_low_3      = f_add16({3'd0, n_d1_q[12:0]}, 16'hFFFD, 1'b0);
  assign n_low_max    = f_add16({3'd0, n_d1_q[12:0]}, 16'(-(KMAX + 3)), 1'b0);
  assign n_high       = n_d1_q[31:13];
  assign n_high_m1    = f_add16({13'd0, n_high[2:0]}, 16'h0007, 1'b0);
  assign n_high_m1_hi = f_add16(n_high[18:3], 16'hFFFF, n_high[2:0] != 3'd0);
  assign n_high_dec   = {n_high_m1_hi[15:0], n_high_m1[2:0]};

  logic unused_n_low;
  assign unused_n_low = ^{n_low_3[16:14], n_low_max[16:14], n_high_m1[16:3], n_high_m1_hi[16]};

  mspa_clock_gate u_cg_d1 (.clk_i(core_clk), .en_i(en3), .test_en_i(scan_en), .gclk_o(d1_gclk));

  // The subtraction is formed for both values that the delay can take, the
  // stepped state and the coefficient of a segment being loaded, so that
  // the load flag only selects at the end.
  function automatic logic [13:0] f_low(input logic [12:0] n_low, input logic [12:0] r);
    logic [13:0] a;
    logic [13:0] b;
    logic [13:0] s;
    logic [13:0] c;
    logic [13:0] sum;
    logic        carry;
    a     = {1'b0, n_low};
    b     = {1'b1, ~r};
    s     = a ^ b ^ 14'h3FFE;
    c     = {(a[12:0] & b[12:0]) | ((a[12:0] | b[12:0]) & 13'h1FFE), 1'b0};
    carry = 1'b0;
    for (int i = 0; i < 14; i++) begin
      sum[i] = s[i] ^ c[i] ^ carry;
      carry  = (s[i] & c[i]) | (carry & (s[i] ^ c[i]));
    end
    return sum;
  endfunction

  for (genvar a = 0; a < 4; a++) begin : g_d1
    logic [12:0] r_state;
    logic [12:0] r_load;
    logic        clamp_state;
    logic        clamp_load;
    logic        clamp;
    logic [13:0] lo_state;
    logic [13:0] lo_load;
    logic [12:0] kk;
    logic [5:0]  u;
    logic [13:0] lo;

    assign r_state     = dly_state[a][15:3];
    assign r_load      = ns[a][1][31:19];
    assign clamp_state = (r_state[12:5] == 8'hFF) && (r_state[4:0] != 5'd0);    // r > KMAX
    assign clamp_load  = (r_load[12:5] == 8'hFF) && (r_load[4:0] != 5'd0);
    assign clamp       = ld3_q[a] ? clamp_load : clamp_state;
    assign lo_state    = clamp_state ? n_low_max[13:0] : f_low(n_d1_q[12:0], r_state);
    assign lo_load     = clamp_load ? n_low_max[13:0] : f_low(n_d1_q[12:0], r_load);
    assign lo          = !lded3_q[a] ? n_low_3[13:0] : (ld3_q[a] ? lo_load : lo_state);
    assign kk          = !lded3_q[a] ? 13'd0 : (clamp ? 13'(KMAX) : dly_hi[a][23:11]);
    assign u           = clamp ? 6'd0 : dly_hi[a][10:5];

    always_ff @(posedge d1_gclk) begin
      d1_lded_q[a] <= lded3_q[a];
      d1_nk3_q[a]  <= {lo[13] ? n_high_dec : n_high, lo[12:0]};
      d1_kk_q[a]   <= kk;
      d1_u_q[a]    <= u;
      d1_phi_q[a]  <= ph_hi[a][23:8];
    end
  end

  // ---------------------------------------------------------------------
  // Returning antennas
  // ---------------------------------------------------------------------
  // The head sample (and with one cycle per sample the one behind it) was
  // formed with the old origin of an antenna that becomes valid at a
  // non-start epoch. The D stages and the issue stall while the origins
  // are written and that antenna is recomputed from the stored nk3, so that
  // every sample issued after the epoch uses the new origin.
  logic [3:0] ret_mask;
  logic       rc_ep;
  logic [2:0] rc_q;
  logic [3:0] rmask_q;
  logic       stall;

  assign ret_mask = ret_ev ? (av_q & ~vview_q) : 4'd0;
  assign rc_ep    = (ret_mask != 4'd0);
  assign stall    = rc_ep || (rc_q != 3'd0);

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      rc_q    <= 3'd0;
      rmask_q <= 4'd0;
    end else if (rc_ep) begin
      rc_q    <= RC_ORIGIN;
      rmask_q <= ret_mask | ((rc_q != 3'd0) ? rmask_q : 4'd0);
    end else if (rc_q == RC_LAST) begin
      rc_q    <= 3'd0;
    end else if (rc_q != 3'd0) begin
      rc_q    <= rc_q + 3'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Head stage H
  // ---------------------------------------------------------------------
  // The oldest needed sample m - 3 = O + nk3 gives the word wo = (m-3) >> 3,
  // the byte offset and whether m lies in the next word. Admission is the
  // sign of m - 3 - G = (O - G) + nk3.
  logic             hv_q;
  logic [3:0][28:0] h_wo_q;
  logic [2:0]       h_off_q [4];
  logic [3:0]       h_sp_q;
  logic [3:0]       h_adm_q;
  logic [3:0]       h_lded_q;
  logic [31:0]      h_nk3_q [4];
  logic [5:0]       h_u_q   [4];
  logic [15:0]      h_phi_q [4];
  logic [3:0]       h_vs_q;
  logic             h_gclk;
  logic             issue;
  logic             h_take;

  // inputs of H, from the branch below
  logic [3:0]       nx_vs;
  logic [3:0]       nx_lded;
  logic [31:0]      nx_nk3 [4];
  logic [5:0]       nx_u   [4];
  logic [15:0]      nx_phi [4];
  logic [3:0]       hw;          // head word of the antenna written
  logic [3:0][28:0] hw_wo;
  logic [2:0]       hw_off [4];
  logic [3:0]       hw_sp;
  logic [3:0]       hw_adm;
  logic [3:0]       hw_rc;       // the write is a recompute

  // buffer reader side
  logic [3:0][28:0] adv_wo;
  logic [3:0]       adv_sp;
  logic [3:0]       adv_near;
  logic [1:0]       adv_dd [4];
  logic [3:0][12:0] hw_wo_lo;

  if (APA == 1) begin : g_d2
    // -------------------------------------------------------------------
    // One cycle per sample: a D2 stage adds the origins, so that the
    // incoming head sample can be judged in the cycle it moves in
    // -------------------------------------------------------------------
    logic             d2v_q;
    logic [3:0][28:0] d2_wo_q;
    logic [2:0]       d2_off_q [4];
    logic [3:0]       d2_sp_q;
    logic [3:0]       d2_adm_q;
    logic [3:0]       d2_lded_q;
    logic [31:0]      d2_nk3_q [4];
    logic [5:0]       d2_u_q   [4];
    logic [15:0]      d2_phi_q [4];
    logic [3:0]       d2_vs_q;
    logic             d2_gclk;
    logic [31:0]      mo [4];
    logic [31:0]      ma [4];

    for (genvar a = 0; a < 4; a++) begin : g_m
      logic [31:0] src;
      assign src   = (rc_q == RC_HEAD) ? h_nk3_q[a] : ((rc_q == RC_LAST) ? d2_nk3_q[a] : d1_nk3_q[a]);
      assign mo[a] = org_q[a] + src;
      assign ma[a] = og_q[a] + src;
    end

    logic unused_ma;
    assign unused_ma = ^{ma[0][30:0], ma[1][30:0], ma[2][30:0], ma[3][30:0]};

    assign d1_out = d1v_q && (!d2v_q || h_take) && !stall;

    always_ff @(posedge core_clk) begin
      if (rst || flush) begin
        d2v_q   <= 1'b0;
        d2_vs_q <= 4'd0;
      end else begin
        if (d1_out) begin
          d2v_q <= 1'b1;
        end else if (h_take) begin
          d2v_q <= 1'b0;
        end
        d2_vs_q <= ((d1_out ? vview_q : d2_vs_q) | ((rc_q == RC_LAST) ? rmask_q : 4'd0)) & vview_d;
      end
    end

    mspa_clock_gate u_cg_d2 (.clk_i(core_clk), .en_i(d1_out), .test_en_i(scan_en), .gclk_o(d2_gclk));

    for (genvar a = 0; a < 4; a++) begin : g_ant
      logic        gclk_m;
      logic [28:0] wo_q;
      logic [2:0]  off_q;
      logic        sp_q;
      logic        ad_q;

      mspa_clock_gate u_cg_m (
        .clk_i     (core_clk),
        .en_i      (d1_out || ((rc_q == RC_LAST) && rmask_q[a])),
        .test_en_i (scan_en),
        .gclk_o    (gclk_m)
      );

      always_ff @(posedge gclk_m) begin
        wo_q  <= mo[a][31:3];
        off_q <= mo[a][2:0];
        sp_q  <= (mo[a][2:0] >= 3'd5);
        ad_q  <= ~ma[a][31];
      end
      assign d2_wo_q[a]  = wo_q;
      assign d2_off_q[a] = off_q;
      assign d2_sp_q[a]  = sp_q;
      assign d2_adm_q[a] = ad_q;

      always_ff @(posedge d2_gclk) begin
        d2_lded_q[a] <= d1_lded_q[a];
        d2_nk3_q[a]  <= d1_nk3_q[a];
        d2_u_q[a]    <= d1_u_q[a];
        d2_phi_q[a]  <= d1_phi_q[a];
      end

      assign nx_nk3[a] = d2_nk3_q[a];
      assign nx_u[a]   = d2_u_q[a];
      assign nx_phi[a] = d2_phi_q[a];
      assign hw_rc[a]  = (rc_q == RC_HEAD) && rmask_q[a];
      assign hw[a]     = h_take || hw_rc[a];
      assign hw_wo[a]  = hw_rc[a] ? mo[a][31:3] : d2_wo_q[a];
      assign hw_off[a] = hw_rc[a] ? mo[a][2:0] : d2_off_q[a];
      assign hw_sp[a]  = hw_rc[a] ? (mo[a][2:0] >= 3'd5) : d2_sp_q[a];
      assign hw_adm[a] = hw_rc[a] ? ~ma[a][31] : d2_adm_q[a];
      assign hw_wo_lo[a] = hw_wo[a][12:0];
      assign adv_dd[a] = 2'd0;
    end

    assign h_take   = d2v_q && (!hv_q || issue) && !stall;
    assign nx_lded  = d2_lded_q;
    assign nx_vs    = d2_vs_q;
    assign adv_wo   = d2_wo_q;
    assign adv_sp   = d2_sp_q;
    assign adv_near = 4'd0;
  end else begin : g_m
    // -------------------------------------------------------------------
    // Two or more cycles per sample: both halves of the origin adds are
    // formed a cycle ahead from the D1 sample, and H only adds the carry of
    // the low half when it takes that sample. The window advance of the
    // buffer reader is prepared the same way from the k of both samples,
    // which are consecutive, so that it needs no origin and no n.
    // -------------------------------------------------------------------
    logic        m_ok_q;     // the low halves belong to the D1 sample
    logic        h_pred_q;   // the head sample precedes the D1 sample
    logic [12:0] h_kk_q [4];
    logic [12:0] h_hk_q [4]; // k + byte offset + 1 of the head sample

    // The recompute steps of each returning antenna come from flops of
    // their own, because they select wide operands. The high half keeps its
    // select through the write of H, whose low halves are already formed,
    // so the two selects are separate flops with half the load each.
    logic [3:0] src_h_q;
    logic [3:0] src_h_hi_q;
    logic [3:0] rc_last_q;
    logic [3:0] rmask_d;
    logic       head_next;
    logic       last_next;

    assign rmask_d   = rc_ep ? (ret_mask | ((rc_q != 3'd0) ? rmask_q : 4'd0)) : rmask_q;
    assign head_next = !rc_ep && (rc_q == RC_HEAD - 3'd1);
    assign last_next = !rc_ep && (rc_q == RC_LAST - 3'd1);

    always_ff @(posedge core_clk) begin
      if (rst || flush) begin
        src_h_q    <= 4'd0;
        src_h_hi_q <= 4'd0;
        rc_last_q  <= 4'd0;
      end else begin
        src_h_q    <= head_next ? rmask_d : 4'd0;
        src_h_hi_q <= (head_next || last_next) ? rmask_d : 4'd0;
        rc_last_q  <= last_next ? rmask_d : 4'd0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst || flush) begin
        m_ok_q   <= 1'b0;
        h_pred_q <= 1'b0;
      end else begin
        m_ok_q <= d1v_q && !en3 && !stall;
        if (h_take) begin
          h_pred_q <= 1'b1;
        end
      end
    end

    assign h_take = d1v_q && m_ok_q && (!hv_q || issue) && !stall;
    assign d1_out = h_take;

    for (genvar a = 0; a < 4; a++) begin : g_ant
      logic [31:0] src;
      logic [12:0] src_kk;
      logic [16:0] mo_lo;
      logic [16:0] mo_hi;
      logic [16:0] ma_lo;
      logic [16:0] ma_hi;
      logic [16:0] hk;
      logic [15:0] mo_lo_q;
      logic        mo_cy_q;
      logic [15:0] mo_hi_q;
      logic        ma_cy_q;
      logic        ma_sign_q;
      logic        ma_ones_q;
      logic [12:0] hk_next_q;
      logic [16:0] t;
      logic        near_q;
      logic [1:0]  dd_q;
      logic [15:0] wo_hi;

      assign src    = {src_h_hi_q[a] ? h_nk3_q[a][31:16] : d1_nk3_q[a][31:16],
                       src_h_q[a] ? h_nk3_q[a][15:0] : d1_nk3_q[a][15:0]};
      assign src_kk = src_h_q[a] ? h_kk_q[a] : d1_kk_q[a];
      assign mo_lo  = f_add16(org_q[a][15:0], src[15:0], 1'b0);
      assign mo_hi  = f_add16(org_q[a][31:16], src[31:16], 1'b0);
      assign ma_lo  = f_add16(og_q[a][15:0], src[15:0], 1'b0);
      assign ma_hi  = f_add16(og_q[a][31:16], src[31:16], 1'b0);
      assign hk     = f_add16({3'd0, src_kk}, {13'd0, mo_lo[2:0]}, 1'b1);

      always_ff @(posedge core_clk) begin
        mo_lo_q   <= mo_lo[15:0];
        mo_cy_q   <= mo_lo[16];
        mo_hi_q   <= mo_hi[15:0];
        ma_cy_q   <= ma_lo[16];
        ma_sign_q <= ma_hi[15];
        ma_ones_q <= (ma_hi[14:0] == 15'h7FFF);
        hk_next_q <= hk[12:0];
      end

      // The D1 sample starts t = (k + offset + 1 of H) - (k of D1) samples
      // after the first byte of the head word.
      assign t = f_add16({3'd0, h_hk_q[a]}, {3'b011, ~d1_kk_q[a]}, 1'b1);

      always_ff @(posedge core_clk) begin
        near_q <= h_pred_q && !t[14] && (t[13:5] == 9'd0) && (t[4:3] != 2'b11);
        dd_q   <= t[4:3];
      end

      logic unused_add;
      assign unused_add = ^{ma_lo[15:0], mo_hi[16], ma_hi[16], hk[16:13], t[16:15], t[2:0]};

      assign wo_hi       = mo_hi_q + {15'd0, mo_cy_q};
      assign hw_rc[a]    = rc_last_q[a];
      assign hw[a]       = h_take || hw_rc[a];
      assign hw_wo[a]    = {wo_hi, mo_lo_q[15:3]};
      assign hw_off[a]   = mo_lo_q[2:0];
      assign hw_sp[a]    = (mo_lo_q[2:0] >= 3'd5);
      assign hw_adm[a]   = ~(ma_sign_q ^ (ma_cy_q & ma_ones_q));
      assign hw_wo_lo[a] = mo_lo_q[15:3];

      logic        hk_gclk;
      logic [12:0] hk_q;
      logic [12:0] kk_q;

      mspa_clock_gate u_cg_hk (.clk_i(core_clk), .en_i(hw[a]), .test_en_i(scan_en), .gclk_o(hk_gclk));

      always_ff @(posedge hk_gclk) begin
        hk_q <= hk_next_q;
      end

      always_ff @(posedge h_gclk) begin
        kk_q <= d1_kk_q[a];
      end

      assign h_hk_q[a] = hk_q;
      assign h_kk_q[a] = kk_q;

      assign adv_near[a] = near_q;
      assign adv_dd[a]   = dd_q;
      assign nx_nk3[a]   = d1_nk3_q[a];
      assign nx_u[a]     = d1_u_q[a];
      assign nx_phi[a]   = d1_phi_q[a];
    end

    assign nx_lded = d1_lded_q;
    assign nx_vs   = vview_q & vview_d;
    assign adv_wo  = '0;
    assign adv_sp  = 4'd0;
  end

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      hv_q   <= 1'b0;
      h_vs_q <= 4'd0;
    end else begin
      if (h_take) begin
        hv_q <= 1'b1;
      end else if (issue) begin
        hv_q <= 1'b0;
      end
      h_vs_q <= ((h_take ? nx_vs : h_vs_q) | hw_rc) & vview_d;
    end
  end

  mspa_clock_gate u_cg_h (.clk_i(core_clk), .en_i(h_take), .test_en_i(scan_en), .gclk_o(h_gclk));

  for (genvar a = 0; a < 4; a++) begin : g_h
    logic        gclk_m;
    logic [28:0] wo_q;
    logic [2:0]  off_q;
    logic        sp_q;
    logic        ad_q;

    mspa_clock_gate u_cg_m (
      .clk_i     (core_clk),
      .en_i      (hw[a]),
      .test_en_i (scan_en),
      .gclk_o    (gclk_m)
    );

    always_ff @(posedge gclk_m) begin
      wo_q  <= hw_wo[a];
      off_q <= hw_off[a];
      sp_q  <= hw_sp[a];
      ad_q  <= hw_adm[a];
    end
    assign h_wo_q[a]  = wo_q;
    assign h_off_q[a] = off_q;
    assign h_sp_q[a]  = sp_q;
    assign h_adm_q[a] = ad_q;

    always_ff @(posedge h_gclk) begin
      h_lded_q[a] <= nx_lded[a];
      h_nk3_q[a]  <= nx_nk3[a];
      h_u_q[a]    <= nx_u[a];
      h_phi_q[a]  <= nx_phi[a];
    end
  end

  // ---------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------
  logic [3:0] chk_cmp;
  logic [3:0] chk_sfo;
  logic [3:0] chk_ovr;
  logic [3:0] chk_rdy;
  logic       chk_ok;

  logic [3:0] tp;           // taking part
  logic       pace_ok;
  logic       data_ok;
  logic       ovr_any;
  logic       room;
  logic [1:0] gap_q;
  logic [3:0] tk_final;
  logic       overrun_ev;

  assign tp         = h_vs_q & h_lded_q & h_adm_q;
  assign pace_ok    = &(~h_vs_q | chk_cmp);
  assign data_ok    = &(~(tp & chk_sfo) | chk_rdy);
  assign ovr_any    = |(tp & chk_ovr);
  assign issue      = hv_q && running_q && !flush && !stall && chk_ok && (gap_q == 2'd0)
                      && pace_ok && data_ok && (room || ovr_any);
  assign tk_final   = tp & chk_sfo;
  assign overrun_ev = issue && (!room || ((tp & ~chk_sfo) != 4'd0));

  // Issued samples finish through a stop or a start, so the gap after the
  // last issue holds off the first sample of a new stream.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      gap_q <= 2'd0;
    end else if (issue) begin
      gap_q <= 2'(APA - 1);
    end else if (gap_q != 2'd0) begin
      gap_q <= gap_q - 2'd1;
    end
  end

  // index of the next sample to issue, counted in halves like n_eval_q
  logic [31:0] n_issue_q;
  logic        n_issue_wrap_q;

  logic n_issue_gclk;

  mspa_clock_gate u_cg_ni (
    .clk_i     (core_clk),
    .en_i      (rst || start_ev || issue),
    .test_en_i (scan_en),
    .gclk_o    (n_issue_gclk)
  );

  always_ff @(posedge n_issue_gclk) begin
    if (rst) begin
      n_issue_q      <= 32'd0;
      n_issue_wrap_q <= 1'b0;
    end else if (start_ev) begin
      n_issue_q      <= cf_start;
      n_issue_wrap_q <= (cf_start[15:0] == 16'hFFFF);
    end else begin
      n_issue_q[15:0] <= n_issue_q[15:0] + 16'd1;
      if (n_issue_wrap_q) begin
        n_issue_q[31:16] <= n_issue_q[31:16] + 16'd1;
      end
      n_issue_wrap_q <= (n_issue_q[15:0] == 16'hFFFE);
    end
  end

  // Block start of the head sample. The sample after n starts a block when
  // the masked bits of n - START_TIME are all ones, so the late issue
  // signal only selects between two ready results.
  logic [9:0] nrel;
  logic [9:0] bmask;
  logic       bs_q;
  logic       block_start;

  assign nrel        = n_issue_q[9:0] - cf_start[9:0];
  assign bmask       = 10'((11'd1 << cf_est_l) - 11'd1);
  assign block_start = bs_q;

  always_ff @(posedge core_clk) begin
    if (start_ev) begin
      bs_q <= 1'b1;
    end else if (issue) begin
      bs_q <= ((nrel & bmask) == bmask);
    end else begin
      bs_q <= ((nrel & bmask) == 10'd0);
    end
  end

  // ---------------------------------------------------------------------
  // IS: issued sample
  // ---------------------------------------------------------------------
  logic        is_wr_q;
  logic        is_bs_q;
  logic [3:0]  is_tk_q;
  logic [5:0]  is_u_q   [4];
  logic [7:0]  is_th_q  [4];   // rotation angle index theta[15:8]
  logic [15:0] trim_cur [4];
  logic [15:0] trim_add [4];
  logic        trim_inc [4];
  logic [1:0]  is_sl_q  [4];
  logic [1:0]  is_sl1_q [4];
  logic [1:0]  h_slot   [4];
  logic [1:0]  h_slot1  [4];
  logic [2:0]  is_off_q [4];
  logic        is_gclk;

  mspa_clock_gate u_cg_is (.clk_i(core_clk), .en_i(issue), .test_en_i(scan_en), .gclk_o(is_gclk));

  // theta = phi + T, with a stepped trim added in carry-save form
  logic [15:0] th_sum [4];

  for (genvar a = 0; a < 4; a++) begin : g_theta
    logic [15:0] th_s;
    logic [15:0] th_c;
    logic [16:0] sum;
    assign th_s      = h_phi_q[a] ^ trim_cur[a] ^ trim_add[a];
    assign th_c      = {(h_phi_q[a][14:0] & trim_cur[a][14:0]) | (h_phi_q[a][14:0] & trim_add[a][14:0])
                        | (trim_cur[a][14:0] & trim_add[a][14:0]), trim_inc[a]};
    assign sum       = f_add16(th_s, th_c, 1'b0);
    assign th_sum[a] = sum[15:0];

    logic unused_sum;
    assign unused_sum = ^{sum[16], sum[7:0]};
  end

  always_ff @(posedge is_gclk) begin
    is_wr_q <= room;
    is_bs_q <= block_start;
    is_tk_q <= tk_final;
    for (int a = 0; a < 4; a++) begin
      is_u_q[a]   <= h_u_q[a];
      is_th_q[a]  <= th_sum[a][15:8];
      is_sl_q[a]  <= h_slot[a];
      is_sl1_q[a] <= h_slot1[a];
      is_off_q[a] <= h_off_q[a];
    end
  end

  // ---------------------------------------------------------------------
  // Antenna paths: X, F1, F2 and the sine table, Y1, Y2
  // ---------------------------------------------------------------------
  logic       sact_q;
  logic [1:0] sph_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sact_q <= 1'b0;
      sph_q  <= 2'd0;
    end else if (issue) begin
      sact_q <= 1'b1;
      sph_q  <= 2'd0;
    end else if (sact_q && (sph_q == 2'(APA - 1))) begin
      sact_q <= 1'b0;
    end else if (sact_q) begin
      sph_q <= sph_q + 2'd1;
    end
  end

  logic [1:0]  rd_sl  [AP];
  logic [1:0]  rd_sl1 [AP];
  logic [2:0]  rd_off [AP];
  logic [31:0] rd_x   [AP];

  logic          xv_q;
  logic [1:0]    xph_q;
  logic          xwr_q;
  logic          xbs_q;
  logic [AP-1:0] xtk_q;
  logic [7:0]    xth_q [AP];

  logic          f1v_q;
  logic [1:0]    f1ph_q;
  logic          f1wr_q;
  logic          f1bs_q;
  logic [AP-1:0] f1tk_q;
  logic [7:0]    f1th_q [AP];

  logic          f2v_q;
  logic [1:0]    f2ph_q;
  logic          f2wr_q;
  logic          f2bs_q;
  logic [AP-1:0] f2tk_q;

  logic          y1v_q;
  logic [1:0]    y1ph_q;
  logic          y1wr_q;
  logic          y1bs_q;
  logic [AP-1:0] y1tk_q;

  logic          y2v_q;
  logic [1:0]    y2ph_q;
  logic          y2wr_q;
  logic          y2bs_q;
  logic [AP-1:0] y2tk_q;

  logic signed [8:0] f_i [AP];
  logic signed [8:0] f_q [AP];
  logic signed [9:0] f_s [AP];
  logic signed [8:0] y_i [AP];
  logic signed [8:0] y_q [AP];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      xv_q  <= 1'b0;
      f1v_q <= 1'b0;
      f2v_q <= 1'b0;
      y1v_q <= 1'b0;
      y2v_q <= 1'b0;
    end else begin
      xv_q  <= sact_q;
      f1v_q <= xv_q;
      f2v_q <= f1v_q;
      y1v_q <= f2v_q;
      y2v_q <= y1v_q;
    end
  end

  // Samples issued before a start still leave, but their tags are cleared
  // at the start, so that the estimator adds only the new stream's samples.
  logic is_es_q;
  logic xes_q;
  logic f1es_q;
  logic f2es_q;
  logic y1es_q;
  logic y2es_q;
  logic ces_q;

  always_ff @(posedge core_clk) begin
    if (rst || start_ev) begin
      is_es_q <= 1'b0;
      xes_q   <= 1'b0;
      f1es_q  <= 1'b0;
      f2es_q  <= 1'b0;
      y1es_q  <= 1'b0;
      y2es_q  <= 1'b0;
      ces_q   <= 1'b0;
    end else begin
      if (issue) begin
        is_es_q <= 1'b1;
      end
      xes_q  <= is_es_q;
      f1es_q <= xes_q;
      f2es_q <= f1es_q;
      y1es_q <= f2es_q;
      y2es_q <= y1es_q;
      if (y2v_q && (y2ph_q == 2'(APA - 1))) begin
        ces_q <= y2es_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    xph_q  <= sph_q;
    xwr_q  <= is_wr_q;
    xbs_q  <= is_bs_q;
    f1ph_q <= xph_q;
    f1wr_q <= xwr_q;
    f1bs_q <= xbs_q;
    f1tk_q <= xtk_q;
    f1th_q <= xth_q;
    f2ph_q <= f1ph_q;
    f2wr_q <= f1wr_q;
    f2bs_q <= f1bs_q;
    f2tk_q <= f1tk_q;
    y1ph_q <= f2ph_q;
    y1wr_q <= f2wr_q;
    y1bs_q <= f2bs_q;
    y1tk_q <= f2tk_q;
    y2ph_q <= y1ph_q;
    y2wr_q <= y1wr_q;
    y2bs_q <= y1bs_q;
    y2tk_q <= y1tk_q;
  end

  // The window selects and u of the next cycle go to registers, so that
  // the X stage starts from flops: the values of the head sample when it
  // is issued, else those of the antenna of the next phase.
  logic [1:0] rd_ph;

  assign rd_ph = issue ? 2'd0 : (sph_q + 2'd1);

  for (genvar p = 0; p < AP; p++) begin : g_path
    logic [1:0] a_x;
    logic [1:0] a_next;
    logic [5:0] u_q;

    assign a_x    = 2'(p * APA) + sph_q;
    assign a_next = 2'(p * APA) + sph_q + 2'd1;

    assign rd_sl[p]  = issue ? h_slot[p*APA]  : is_sl_q[a_next];
    assign rd_sl1[p] = issue ? h_slot1[p*APA] : is_sl1_q[a_next];
    assign rd_off[p] = issue ? h_off_q[p*APA] : is_off_q[a_next];

    always_ff @(posedge core_clk) begin
      u_q      <= issue ? h_u_q[p*APA] : is_u_q[a_next];
      xth_q[p] <= is_th_q[a_x];
      xtk_q[p] <= is_tk_q[a_x];
    end

    mspa_fd_filter u_filter (
      .clk_i (core_clk),
      .x_i   (rd_x[p]),
      .u_i   (u_q),
      .fi_o  (f_i[p]),
      .fq_o  (f_q[p]),
      .fs_o  (f_s[p])
    );

    mspa_fringe_rotator u_rotator (
      .clk_i (core_clk),
      .idx_i (f1th_q[p]),
      .fi_i  (f_i[p]),
      .fq_i  (f_q[p]),
      .fs_i  (f_s[p]),
      .yi_o  (y_i[p]),
      .yq_o  (y_q[p])
    );
  end

  // ---------------------------------------------------------------------
  // Combiner, estimator, beam FIFO
  // ---------------------------------------------------------------------
  logic               cv;
  logic               cbs;
  logic [3:0]         ctk;
  logic signed [10:0] si;
  logic signed [10:0] sq;
  logic signed [8:0]  cyi [4];
  logic signed [8:0]  cyq [4];
  logic               bwr;
  logic [7:0]         bwi;
  logic [7:0]         bwq;

  mspa_combiner u_combiner (
    .clk_i   (core_clk),
    .rst_i   (rst),
    .shift_i (cf_shift),
    .yv_i    (y2v_q),
    .yph_i   (y2ph_q),
    .ytk_i   (y2tk_q),
    .ywr_i   (y2wr_q),
    .ybs_i   (y2bs_q),
    .yi_i    (y_i),
    .yq_i    (y_q),
    .cv_o    (cv),
    .cbs_o   (cbs),
    .ctk_o   (ctk),
    .si_o    (si),
    .sq_o    (sq),
    .cyi_o   (cyi),
    .cyq_o   (cyq),
    .bwr_o   (bwr),
    .bi_o    (bwi),
    .bq_o    (bwq)
  );

  mspa_phase_estimator u_estimator (
    .clk_i    (core_clk),
    .rst_i    (rst),
    .test_en_i (scan_en),
    .start_i  (start_ev),
    .flush_i  (flush),
    .enable_i (cf_est_en),
    .step_i   (cf_est_step),
    .is_new_i (issue),
    .is_bs_i  (block_start),
    .trim_q_o   (trim_cur),
    .trim_add_o (trim_add),
    .trim_inc_o (trim_inc),
    .cv_i     (cv && ces_q),
    .cbs_i    (cbs),
    .ctk_i    (ctk),
    .si_i     (si),
    .sq_i     (sq),
    .cyi_i    (cyi),
    .cyq_i    (cyq)
  );

  mspa_beam_fifo u_fifo (
    .clk_i        (core_clk),
    .rst_i        (rst),
    .test_en_i    (scan_en),
    .reserve_i    (issue && room),
    .room_o       (room),
    .wr_i         (bwr),
    .wi_i         (bwi),
    .wq_i         (bwq),
    .beam_space_i (beam_space),
    .beam_i_o     (beam_i),
    .beam_q_o     (beam_q),
    .beam_valid_o (beam_valid)
  );

  // ---------------------------------------------------------------------
  // Buffer reader
  // ---------------------------------------------------------------------
  mspa_buffer_reader u_reader (
    .clk_i               (core_clk),
    .rst_i               (rst),
    .test_en_i           (scan_en),
    .flush_i             (flush),
    .flush_ant_i         (ret_mask | ((rc_q != 3'd0) ? rmask_q : 4'd0)),
    .xbar_slot_open_i    (xbar_slot_open),
    .xbar_slot_antenna_i (xbar_slot_antenna),
    .xbar_req_valid_o    (xbar_req_valid),
    .xbar_req_antenna_o  (xbar_req_antenna),
    .xbar_req_word_o     (xbar_req_word),
    .xbar_rsp_valid_i    (xbar_rsp_valid),
    .xbar_rsp_antenna_i  (xbar_rsp_antenna),
    .xbar_rsp_word_i     (xbar_rsp_word),
    .xbar_rsp_data_i     (xbar_rsp_data),
    .buf_word_count_i    (buf_word_count),
    .h_wo_i              (h_wo_q),
    .h_sp_i              (h_sp_q),
    .d2_wo_i             (adv_wo),
    .d2_sp_i             (adv_sp),
    .adv_near_i          (adv_near),
    .adv_dd_i            (adv_dd),
    .h_adv_i             (h_take),
    .h_load_i            (hw),
    .h_wo_next_i         (hw_wo_lo),
    .fetch_en_i          (vview_q & h_lded_q),
    .cmp_o               (chk_cmp),
    .sfo_o               (chk_sfo),
    .ovr_o               (chk_ovr),
    .rdy_o               (chk_rdy),
    .chk_ok_o            (chk_ok),
    .h_slot_o            (h_slot),
    .h_slot1_o           (h_slot1),
    .rd_ph_i             (rd_ph),
    .rd_sl_i             (rd_sl),
    .rd_sl1_i            (rd_sl1),
    .rd_off_i            (rd_off),
    .rd_x_o              (rd_x)
  );

  // ---------------------------------------------------------------------
  // Segments, model table and registers
  // ---------------------------------------------------------------------
  logic        arm_wr;
  logic        armclr_wr;
  logic [7:0]  arm_wdata;
  logic [7:0]  arm;
  logic [3:0]  seg_refused;
  logic [3:0]  seg_late;
  logic        fetch_req;
  logic [1:0]  fetch_ant;
  logic        fetch_slot;
  logic        fetch_start;
  logic        ns_we;
  logic [1:0]  ns_ant;
  logic [2:0]  ns_word;
  logic        ns_last;
  logic [31:0] ns_data;
  logic        mt_req;
  logic        mt_we;
  logic [7:0]  mt_addr;
  logic [31:0] mt_wdata;
  logic        mt_done;
  logic [31:0] mt_rdata;

  mspa_segment_ctrl u_seg (
    .clk_i         (core_clk),
    .rst_i         (rst),
    .test_en_i     (scan_en),
    .arm_wr_i      (arm_wr),
    .armclr_wr_i   (armclr_wr),
    .wdata_i       (arm_wdata),
    .arm_o         (arm),
    .refused_o     (seg_refused),
    .late_o        (seg_late),
    .loaded_o      (loaded),
    .act_slot_o    (act_slot),
    .fetch_req_o   (fetch_req),
    .fetch_ant_o   (fetch_ant),
    .fetch_slot_o  (fetch_slot),
    .fetch_start_i (fetch_start),
    .ns_we_i       (ns_we),
    .ns_ant_i      (ns_ant),
    .ns_word_i     (ns_word),
    .ns_last_i     (ns_last),
    .ns_data_i     (ns_data),
    .start_i       (start_ev),
    .eval_i        (en0),
    .n_i           (n_eval_q),
    .busy_i        (seg_busy),
    .ld_o          (ld0),
    .ns_o          (ns)
  );

  mspa_model_table u_mt (
    .clk_i         (core_clk),
    .rst_i         (rst),
    .test_en_i     (scan_en),
    .test_mode_i   (test_mode),
    .cfg_req_i     (mt_req),
    .cfg_we_i      (mt_we),
    .cfg_addr_i    (mt_addr),
    .cfg_wdata_i   (mt_wdata),
    .cfg_done_o    (mt_done),
    .cfg_rdata_o   (mt_rdata),
    .fetch_req_i   (fetch_req),
    .fetch_ant_i   (fetch_ant),
    .fetch_slot_i  (fetch_slot),
    .fetch_start_o (fetch_start),
    .ns_we_o       (ns_we),
    .ns_ant_o      (ns_ant),
    .ns_word_o     (ns_word),
    .ns_last_o     (ns_last),
    .ns_data_o     (ns_data)
  );

  mspa_engine_regs u_regs (
    .clk_i          (core_clk),
    .rst_i          (rst),
    .cfg_req_i      (cfg_req),
    .cfg_we_i       (cfg_we),
    .cfg_addr_i     (cfg_addr),
    .cfg_wdata_i    (cfg_wdata),
    .cfg_ack_o      (cfg_ack),
    .cfg_rdata_o    (cfg_rdata),
    .mt_req_o       (mt_req),
    .mt_we_o        (mt_we),
    .mt_addr_o      (mt_addr),
    .mt_wdata_o     (mt_wdata),
    .mt_done_i      (mt_done),
    .mt_rdata_i     (mt_rdata),
    .arm_wr_o       (arm_wr),
    .armclr_wr_o    (armclr_wr),
    .arm_wdata_o    (arm_wdata),
    .arm_i          (arm),
    .loaded_i       (loaded),
    .act_slot_i     (act_slot),
    .refused_i      (seg_refused),
    .late_i         (seg_late),
    .overrun_i      (overrun_ev),
    .shift_o        (cf_shift),
    .est_en_o       (cf_est_en),
    .est_l_o        (cf_est_l),
    .est_step_o     (cf_est_step),
    .start_time_o   (cf_start),
    .running_i      (running_q),
    .vview_i        (vview_q),
    .sample_index_i (n_issue_q),
    .trim_i         (trim_cur),
    .origin_i       (org_q),
    .admit_i        (admit_q)
  );

endmodule
