// ===========================================================================
// mspa_engine.sv -- beam engine (spec 5, interface 2)
// ===========================================================================
// One beam: delays, interpolates and rotates the four antennas to one
// spacecraft, adds them, trims their phases and sends the beam out. Hardened
// once and placed four times; it learns everything from its ports.
//
// Sample pipeline (one sample per APA = 4 / ANTENNA_PATHS cycles at most):
//
//   evaluation  E0 .. E2   mspa_segment_ctrl decides loads and late slots
//                          for sample n_eval (E0); mspa_poly_eval steps the
//                          polynomials in three skewed half-steps; in E2 the
//                          delay k, fraction u and phase phi of the sample
//                          are known.
//   D1                     nk3 = n - k - 3 (k = 0 for an unloaded antenna)
//   D2                     oldest needed sample m - 3 = O + nk3, its word wo,
//                          byte offset and whether m lies in the next word;
//                          admission (m - 3 - G) >= 0
//   H (head)               word checks of mspa_buffer_reader (registered),
//                          issue decision
//   IS                     issued sample: antennas taking part, u, window
//                          slots and the rotation angle theta = phi + T (the
//                          trims step at the first sample of a block)
//   X  (phase ph)          4 samples of antenna p*APA+ph read from the window
//   F / CS                 filter output, sine and cosine
//   Y                      rotated sample
//   C                      beam sum, copy of every antenna's y
//   beam FIFO / estimator  beam word written (unless discarded); A_a updated
//
// The evaluation runs at most five samples ahead of the issue (E1, E2, D1,
// D2, H). The origin O_a is added in D2; an antenna that becomes valid at an
// epoch takes part only in samples that reach D2 after the epoch, and an
// antenna that loses its valid state is dropped from every sample at once.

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

  // ripple-carry a + b + ci, written out so that synthesis keeps it small
  // (the stages that use it have a full cycle for 32 bits)
  function automatic logic [31:0] f_add32(input logic [31:0] x, input logic [31:0] y, input logic ci);
    logic [31:0] r;
    logic        c;
    c = ci;
    for (int i = 0; i < 32; i++) begin
      r[i] = x[i] ^ y[i] ^ c;
      c    = (x[i] & y[i]) | (c & (x[i] ^ y[i]));
    end
    return r;
  endfunction

  if (!(AP == 1 || AP == 2 || AP == 4)) begin : g_bad_paths
    $error("mspa_engine: ANTENNA_PATHS must be 1, 2 or 4");
  end

  // scan chains are stitched by the flow; test_mode is not needed inside the
  // engine (no clock muxes, no generated clocks or resets; the clock gates
  // take scan_en).
  assign scan_out = 2'b00;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

  // ---------------------------------------------------------------------
  // reset and epoch inputs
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
  // configuration
  // ---------------------------------------------------------------------
  logic [1:0]  cf_shift;
  logic        cf_est_en;
  logic [3:0]  cf_est_l;
  logic [7:0]  cf_est_step;
  logic [31:0] cf_start;

  // ---------------------------------------------------------------------
  // run state, origins and admission counts (spec 5.1)
  // ---------------------------------------------------------------------
  logic        running_q;
  logic [3:0]  vview_q;
  logic [3:0]  vview_d;
  logic        running_d;
  logic [3:0]  cont;
  logic        start_ev;
  logic        ret_ev;
  logic        flush;
  logic [31:0] org_q  [4];
  logic [31:0] admit_q [4];
  logic [31:0] og_q   [4];      // O_a - G_a
  logic [31:0] n_eval_q;
  logic [31:0] n_issue_q;
  logic [1:0]  vref;
  logic [31:0] e_ref;
  logic [31:0] o_sub;      // START_TIME at a start, E for a returning antenna
  logic [31:0] o_sub_q;
  logic [31:0] og_new;     // O - G of an antenna that gets a new origin
  logic [3:0]  oupd_q;     // antennas whose origin is written in this cycle

  assign cont      = vview_q & av_q;
  assign start_ev  = ep_q && (!running_q || (cont == 4'd0));
  assign ret_ev    = ep_q && !start_ev;
  assign vview_d   = ep_q ? av_q : (vview_q & av_q);
  assign running_d = start_ev ? (av_q != 4'd0) : (running_q && (vview_d != 4'd0));
  assign flush     = start_ev || (running_q && !running_d);

  always_comb begin
    vref = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (cont[a]) begin
        vref = 2'(a);
      end
    end
    e_ref  = ec_q[vref] - org_q[vref];   // carry-lookahead: in the epoch cycle
    o_sub  = start_ev ? cf_start : e_ref;
    og_new = f_add32(32'd0, ~o_sub_q, 1'b1);
  end

  // the origins are written in the cycle after the epoch: O = EC - o_sub,
  // G = EC, O - G = -o_sub (the D stages and the issue stall meanwhile)
  always_ff @(posedge core_clk) begin
    if (rst) begin
      oupd_q <= 4'd0;
    end else begin
      oupd_q <= (start_ev ? 4'hF : (ret_ev ? ~vview_q : 4'd0)) & av_q;
    end
    if (ep_q) begin
      o_sub_q <= o_sub;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      running_q <= 1'b0;
      vview_q   <= 4'd0;
    end else begin
      running_q <= running_d;
      vview_q   <= vview_d;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_origin
    logic upd;
    logic gclk;
    assign upd = oupd_q[a];

    mspa_clock_gate u_cg (
      .clk_i     (core_clk),
      .en_i      (upd || rst),
      .test_en_i (scan_en),
      .gclk_o    (gclk)
    );

    logic [31:0] o_q;
    logic [31:0] g_q;
    logic [31:0] og;
    always_ff @(posedge gclk) begin
      if (rst) begin
        o_q <= 32'd0;
        g_q <= 32'd0;
        og  <= 32'd0;
      end else begin
        o_q <= f_add32(ec_q[a], ~o_sub_q, 1'b1);
        g_q <= ec_q[a];
        og  <= og_new;
      end
    end
    assign org_q[a] = o_q;
    assign admit_q[a] = g_q;
    assign og_q[a]  = og;
  end

  // ---------------------------------------------------------------------
  // evaluation stages E0 .. E2
  // ---------------------------------------------------------------------
  logic        en0;
  logic        en1;
  logic        en2;
  logic        v1_q;
  logic        v2_q;
  logic [3:0]  ld0;
  logic [3:0]  ld1_q;
  logic [3:0]  ld2_q;
  logic [3:0]  lded1_q;
  logic [3:0]  lded2_q;
  logic [3:0]  loaded;
  logic [3:0]  act_slot;
  logic [3:0]  seg_busy;
  logic        d1_take;

  assign en2 = v2_q && d1_take;
  assign en1 = v1_q && (!v2_q || en2);
  assign en0 = running_q && !flush && (!v1_q || en1);

  assign seg_busy = ({4{v1_q}} & ld1_q) | ({4{v2_q}} & ld2_q);

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      v1_q <= 1'b0;
      v2_q <= 1'b0;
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
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      n_eval_q <= 32'd0;
    end else if (start_ev) begin
      n_eval_q <= cf_start;
    end else if (en0) begin
      n_eval_q <= f_add32(n_eval_q, 32'd0, 1'b1);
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
  end

  logic [6:0][31:0] ns [4];
  logic [23:0] dly_hi [4];
  logic [23:0] ph_hi  [4];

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
      .ld0_i     (ld0[a]),
      .ld1_i     (ld1_q[a]),
      .ld2_i     (ld2_q[a]),
      .coef_i    (coef),
      .dly_hi_o  (dly_hi[a]),
      .ph_hi_o   (ph_hi[a])
    );
  end

  // ---------------------------------------------------------------------
  // D1: nk3 = n - k - 3
  // ---------------------------------------------------------------------
  logic        d1v_q;
  logic [3:0]  d1_lded_q;
  logic [31:0] d1_nk3_q [4];
  logic [5:0]  d1_u_q   [4];
  logic [15:0] d1_phi_q [4];
  logic        d1_out;     // the D1 sample moves on in this cycle
  logic [31:0] n2m3;       // n - 3 of the sample in E2
  logic [18:0] n2m3_hi_m1; // n2m3[31:13] - 1
  logic        d1_gclk;

  assign d1_take = !d1v_q || d1_out;
  assign n2m3       = f_add32(n_eval_q, v1_q ? 32'hFFFF_FFFB : 32'hFFFF_FFFC, 1'b0);
  assign n2m3_hi_m1 = 19'(f_add32({13'd0, n2m3[31:13]}, 32'hFFFF_FFFF, 1'b0));

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      d1v_q <= 1'b0;
    end else if (en2) begin
      d1v_q <= 1'b1;
    end else if (d1_out) begin
      d1v_q <= 1'b0;
    end
  end

  mspa_clock_gate u_cg_d1 (.clk_i(core_clk), .en_i(en2), .test_en_i(scan_en), .gclk_o(d1_gclk));

  for (genvar a = 0; a < 4; a++) begin : g_d1
    logic [12:0] r;
    logic [12:0] k;
    logic [5:0]  u;
    assign r = dly_hi[a][23:11];
    assign k = (r > 13'(KMAX)) ? 13'(KMAX) : r;
    assign u = (r > 13'(KMAX)) ? 6'd0 : dly_hi[a][10:5];

    // nk3 = n - 3 - k: a 13-bit subtraction whose borrow selects the upper bits
    logic [12:0] kk;
    logic [13:0] lo;
    assign kk = lded2_q[a] ? k : 13'd0;
    assign lo = {1'b0, n2m3[12:0]} - {1'b0, kk};

    always_ff @(posedge d1_gclk) begin
      d1_lded_q[a] <= lded2_q[a];
      d1_nk3_q[a]  <= {lo[13] ? n2m3_hi_m1 : n2m3[31:13], lo[12:0]};
      d1_u_q[a]    <= u;
      d1_phi_q[a]  <= ph_hi[a][23:8];
    end
  end

  // ---------------------------------------------------------------------
  // returning antennas: H (and D2) were computed with the old origin of an
  // antenna that becomes valid at a non-start epoch. The epoch cycle and
  // three more stall the D stages and the issue while the origins are
  // written (rc 1) and the m adders recompute that antenna in H (rc 2) and,
  // with one cycle per sample, in D2 (rc 3) from the stored nk3, so every
  // sample issued after the epoch uses the new origin.
  // ---------------------------------------------------------------------
  logic [3:0] ret_mask;
  logic       rc_ep;
  logic [1:0] rc_q;
  logic [3:0] rmask_q;
  logic       stall;

  assign ret_mask = ret_ev ? (av_q & ~vview_q) : 4'd0;
  assign rc_ep    = (ret_mask != 4'd0);
  assign stall    = rc_ep || (rc_q != 2'd0);

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      rc_q    <= 2'd0;
      rmask_q <= 4'd0;
    end else if (rc_ep) begin
      rc_q    <= 2'd1;
      rmask_q <= ret_mask | ((rc_q != 2'd0) ? rmask_q : 4'd0);
    end else if (rc_q != 2'd0) begin
      rc_q    <= rc_q + 2'd1;
    end
  end

  // ---------------------------------------------------------------------
  // m adders: oldest needed sample m - 3 = O + nk3 and admission
  // m - 3 - G = (O - G) + nk3, for the sample entering D2 (one cycle per
  // sample) or H (more cycles per sample), or for a recompute
  // ---------------------------------------------------------------------
  logic [31:0]     mo [4];
  logic [31:0]     ma [4];
  logic [31:0]     h_nk3_q  [4];
  logic [31:0]     d2_nk3_q [4];

  for (genvar a = 0; a < 4; a++) begin : g_m
    logic [31:0] src;
    if (APA == 1) begin : g_src3
      assign src = (rc_q == 2'd2) ? h_nk3_q[a] : ((rc_q == 2'd3) ? d2_nk3_q[a] : d1_nk3_q[a]);
    end else begin : g_src2
      assign src = (rc_q == 2'd2) ? h_nk3_q[a] : d1_nk3_q[a];
    end
    assign mo[a] = f_add32(org_q[a], src, 1'b0);
    assign ma[a] = f_add32(og_q[a], src, 1'b0);
  end

  logic unused_ma;
  assign unused_ma = ^{ma[0][30:0], ma[1][30:0], ma[2][30:0], ma[3][30:0]};

  // ---------------------------------------------------------------------
  // the sample that H takes next (from D2, or from D1 and the adders)
  // ---------------------------------------------------------------------
  logic             nx_v;
  logic [3:0][28:0] nx_wo;
  logic [2:0]       nx_off [4];
  logic [3:0]       nx_sp;
  logic [3:0]       nx_adm;
  logic [3:0]       nx_lded;
  logic [31:0]      nx_nk3 [4];
  logic [5:0]       nx_u   [4];
  logic [15:0]      nx_phi [4];
  logic [3:0]       nx_vs;

  logic             hv_q;
  logic [3:0][28:0] h_wo_q;
  logic [2:0]       h_off_q [4];
  logic [3:0]       h_sp_q;
  logic [3:0]       h_adm_q;
  logic [3:0]       h_lded_q;
  logic [5:0]       h_u_q   [4];
  logic [15:0]      h_phi_q [4];
  logic [3:0]       h_vs_q;
  logic             h_gclk;
  logic             issue;
  logic             h_take;

  // window advance distance for the buffer reader when H takes a sample
  logic [3:0][28:0] adv_wo;     // D2 (one cycle per sample)
  logic [3:0]       adv_sp;
  logic [3:0]       adv_near;   // D1 (more cycles per sample)
  logic [1:0]       adv_dd [4];

  if (APA == 1) begin : g_d2
    // -------------------------------------------------------------------
    // D2: a second stage, so that the incoming head sample can be judged
    // in the cycle it moves in
    // -------------------------------------------------------------------
    logic             d2v_q;
    logic [3:0][28:0] d2_wo_q;
    logic [2:0]       d2_off_q [4];
    logic [3:0]       d2_sp_q;
    logic [3:0]       d2_adm_q;
    logic [3:0]       d2_lded_q;
    logic [5:0]       d2_u_q   [4];
    logic [15:0]      d2_phi_q [4];
    logic [3:0]       d2_vs_q;
    logic             d2_gclk;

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
        d2_vs_q <= ((d1_out ? vview_q : d2_vs_q) | ((rc_q == 2'd3) ? rmask_q : 4'd0)) & vview_d;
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
        .en_i      (d1_out || ((rc_q == 2'd3) && rmask_q[a])),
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

      assign nx_off[a] = d2_off_q[a];
      assign nx_nk3[a] = d2_nk3_q[a];
      assign nx_u[a]   = d2_u_q[a];
      assign nx_phi[a] = d2_phi_q[a];
      assign adv_dd[a] = 2'd0;
    end

    assign nx_v     = d2v_q;
    assign nx_wo    = d2_wo_q;
    assign nx_sp    = d2_sp_q;
    assign nx_adm   = d2_adm_q;
    assign nx_lded  = d2_lded_q;
    assign nx_vs    = d2_vs_q;
    assign adv_wo   = d2_wo_q;
    assign adv_sp   = d2_sp_q;
    assign adv_near = 4'd0;
  end else begin : g_d1h
    // -------------------------------------------------------------------
    // H takes the D1 sample through the m adders. The window moves by
    // (mo_h[2:0] + nk3_d1 - nk3_h) >> 3 words (same origin for both).
    // -------------------------------------------------------------------
    assign d1_out = h_take;
    assign nx_v   = d1v_q;
    assign nx_vs  = vview_q & vview_d;

    for (genvar a = 0; a < 4; a++) begin : g_ant
      logic [31:0] delta;
      logic [6:0]  t7;
      logic        pos;
      logic        neg;
      assign delta = f_add32(d1_nk3_q[a], ~h_nk3_q[a], 1'b1);
      assign t7    = {1'b0, delta[5:0]} + {4'd0, h_off_q[a]};
      assign pos   = (delta[31:6] == 26'd0);
      assign neg   = (delta[31:6] == {26{1'b1}});
      // t = delta + off in [0, 8*NW): NW = 3 words
      assign adv_near[a] = (pos && (t7 < 7'd24)) || (neg && t7[6] && (t7[5:0] < 6'd24));
      assign adv_dd[a]   = t7[4:3];

      assign nx_wo[a]   = mo[a][31:3];
      assign nx_off[a]  = mo[a][2:0];
      assign nx_sp[a]   = (mo[a][2:0] >= 3'd5);
      assign nx_adm[a]  = ~ma[a][31];
      assign nx_lded[a] = d1_lded_q[a];
      assign nx_nk3[a]  = d1_nk3_q[a];
      assign nx_u[a]    = d1_u_q[a];
      assign nx_phi[a]  = d1_phi_q[a];
      assign d2_nk3_q[a] = 32'd0;
    end
    assign adv_wo = '0;
    assign adv_sp = 4'd0;
    logic unused_d2nk3;
    assign unused_d2nk3 = ^{d2_nk3_q[0], d2_nk3_q[1], d2_nk3_q[2], d2_nk3_q[3]};
  end

  // ---------------------------------------------------------------------
  // H: head sample and issue decision (spec 5.7)
  // ---------------------------------------------------------------------
  assign h_take = nx_v && (!hv_q || issue) && !stall;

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
      h_vs_q <= ((h_take ? nx_vs : h_vs_q) | ((rc_q == 2'd2) ? rmask_q : 4'd0)) & vview_d;
    end
  end

  mspa_clock_gate u_cg_h (.clk_i(core_clk), .en_i(h_take), .test_en_i(scan_en), .gclk_o(h_gclk));

  for (genvar a = 0; a < 4; a++) begin : g_h
    logic gclk_m;
    logic rc1;
    assign rc1 = (rc_q == 2'd2) && rmask_q[a];

    mspa_clock_gate u_cg_m (
      .clk_i     (core_clk),
      .en_i      (h_take || rc1),
      .test_en_i (scan_en),
      .gclk_o    (gclk_m)
    );

    logic [28:0] wo_q;
    logic [2:0]  off_q;
    logic        sp_q;
    logic        ad_q;
    always_ff @(posedge gclk_m) begin
      if (rc1) begin
        wo_q  <= mo[a][31:3];
        off_q <= mo[a][2:0];
        sp_q  <= (mo[a][2:0] >= 3'd5);
        ad_q  <= ~ma[a][31];
      end else begin
        wo_q  <= nx_wo[a];
        off_q <= nx_off[a];
        sp_q  <= nx_sp[a];
        ad_q  <= nx_adm[a];
      end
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

  // word checks
  logic [3:0] chk_cmp;
  logic [3:0] chk_sfo;
  logic [3:0] chk_ovr;
  logic [3:0] chk_rdy;
  logic       chk_ok;

  // issue rule
  logic [3:0] tp;           // taking part
  logic       pace_ok;
  logic       data_ok;
  logic       ovr_any;
  logic       room;
  logic [1:0] gap_q;
  logic [3:0] tk_final;
  logic       overrun_ev;
  logic       block_start;
  logic [9:0] nrel;
  logic [9:0] bmask;

  assign tp       = h_vs_q & h_lded_q & h_adm_q;
  assign pace_ok  = &(~h_vs_q | chk_cmp);
  assign data_ok  = &(~(tp & chk_sfo) | chk_rdy);
  assign ovr_any  = |(tp & chk_ovr);
  assign issue    = hv_q && running_q && !flush && !stall && chk_ok && (gap_q == 2'd0)
                    && pace_ok && data_ok && (room || ovr_any);
  assign tk_final = tp & chk_sfo;
  assign overrun_ev = issue && (!room || ((tp & ~chk_sfo) != 4'd0));

  // block start of the head sample, registered from the next sample index
  logic [31:0] n_issue_d;
  logic        bs_q;
  assign n_issue_d   = start_ev ? cf_start : (issue ? f_add32(n_issue_q, 32'd0, 1'b1) : n_issue_q);
  assign nrel        = n_issue_d[9:0] - cf_start[9:0];
  assign bmask       = 10'((11'd1 << cf_est_l) - 11'd1);
  assign block_start = bs_q;

  always_ff @(posedge core_clk) begin
    bs_q <= ((nrel & bmask) == 10'd0);
  end

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      gap_q <= 2'd0;
    end else if (issue) begin
      gap_q <= 2'(APA - 1);
    end else if (gap_q != 2'd0) begin
      gap_q <= gap_q - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      n_issue_q <= 32'd0;
    end else begin
      n_issue_q <= n_issue_d;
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
  logic [15:0] trim_eff [4];
  logic [15:0] trim_cur [4];
  logic [1:0]  is_sl_q  [4];
  logic [1:0]  is_sl1_q [4];
  logic [1:0]  h_slot   [4];
  logic [1:0]  h_slot1  [4];
  logic [2:0]  is_off_q [4];
  logic        is_gclk;

  mspa_clock_gate u_cg_is (.clk_i(core_clk), .en_i(issue), .test_en_i(scan_en), .gclk_o(is_gclk));

  always_ff @(posedge is_gclk) begin
    is_wr_q <= room;
    is_bs_q <= block_start;
    is_tk_q <= tk_final;
    for (int a = 0; a < 4; a++) begin
      is_u_q[a]   <= h_u_q[a];
      is_th_q[a]  <= 8'(f_add32({16'd0, h_phi_q[a]}, {16'd0, trim_eff[a]}, 1'b0) >> 8);
      is_sl_q[a]  <= h_slot[a];
      is_sl1_q[a] <= h_slot1[a];
      is_off_q[a] <= h_off_q[a];
    end
  end

  // ---------------------------------------------------------------------
  // antenna paths: X, F/CS, Y
  // ---------------------------------------------------------------------
  logic       sact_q;
  logic [1:0] sph_q;

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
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

  logic          fv_q;
  logic [1:0]    fph_q;
  logic          fwr_q;
  logic          fbs_q;
  logic [AP-1:0] ftk_q;

  logic          yv_q;
  logic [1:0]    yph_q;
  logic          ywr_q;
  logic          ybs_q;
  logic [AP-1:0] ytk_q;

  logic signed [8:0] f_i [AP];
  logic signed [8:0] f_q [AP];
  logic signed [9:0] f_s [AP];
  logic signed [8:0] y_i [AP];
  logic signed [8:0] y_q [AP];

  always_ff @(posedge core_clk) begin
    if (rst || flush) begin
      xv_q <= 1'b0;
      fv_q <= 1'b0;
      yv_q <= 1'b0;
    end else begin
      xv_q <= sact_q;
      fv_q <= xv_q;
      yv_q <= fv_q;
    end
  end

  always_ff @(posedge core_clk) begin
    xph_q <= sph_q;
    xwr_q <= is_wr_q;
    xbs_q <= is_bs_q;
    fph_q <= xph_q;
    fwr_q <= xwr_q;
    fbs_q <= xbs_q;
    ftk_q <= xtk_q;
    yph_q <= fph_q;
    ywr_q <= fwr_q;
    ybs_q <= fbs_q;
    ytk_q <= ftk_q;
  end

  for (genvar p = 0; p < AP; p++) begin : g_path
    logic [1:0] a_x;
    assign a_x = 2'(p * APA) + sph_q;

    assign rd_sl[p]  = is_sl_q[a_x];
    assign rd_sl1[p] = is_sl1_q[a_x];
    assign rd_off[p] = is_off_q[a_x];

    always_ff @(posedge core_clk) begin
      xth_q[p] <= is_th_q[a_x];
      xtk_q[p] <= is_tk_q[a_x];
    end

    mspa_fd_filter u_filter (
      .clk_i (core_clk),
      .x_i   (rd_x[p]),
      .u_i   (is_u_q[a_x]),
      .fi_o  (f_i[p]),
      .fq_o  (f_q[p]),
      .fs_o  (f_s[p])
    );

    mspa_fringe_rotator u_rotator (
      .clk_i (core_clk),
      .idx_i (xth_q[p]),
      .fi_i  (f_i[p]),
      .fq_i  (f_q[p]),
      .fs_i  (f_s[p]),
      .yi_o  (y_i[p]),
      .yq_o  (y_q[p])
    );
  end

  // ---------------------------------------------------------------------
  // combiner, estimator, beam FIFO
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
    .flush_i (flush),
    .shift_i (cf_shift),
    .yv_i    (yv_q),
    .yph_i   (yph_q),
    .ytk_i   (ytk_q),
    .ywr_i   (ywr_q),
    .ybs_i   (ybs_q),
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
    .start_i  (start_ev),
    .flush_i  (flush),
    .enable_i (cf_est_en),
    .step_i   (cf_est_step),
    .is_new_i (issue),
    .is_bs_i  (block_start),
    .trim_o   (trim_eff),
    .trim_q_o (trim_cur),
    .cv_i     (cv),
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
    .flush_i      (flush),
    .run_i        (running_q),
    .reserve_i    (issue && room),
    .room_o       (room),
    .wr_i         (bwr && !flush),
    .wi_i         (bwi),
    .wq_i         (bwq),
    .beam_space_i (beam_space),
    .beam_i_o     (beam_i),
    .beam_q_o     (beam_q),
    .beam_valid_o (beam_valid)
  );

  // ---------------------------------------------------------------------
  // buffer reader
  // ---------------------------------------------------------------------
  mspa_buffer_reader u_reader (
    .clk_i               (core_clk),
    .rst_i               (rst),
    .test_en_i           (scan_en),
    .flush_i             (flush),
    .flush_ant_i         (ret_mask | ((rc_q != 2'd0) ? rmask_q : 4'd0)),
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
    .fetch_en_i          (vview_q & h_lded_q),
    .cmp_o               (chk_cmp),
    .sfo_o               (chk_sfo),
    .ovr_o               (chk_ovr),
    .rdy_o               (chk_rdy),
    .chk_ok_o            (chk_ok),
    .h_slot_o            (h_slot),
    .h_slot1_o           (h_slot1),
    .rd_ph_i             (sph_q),
    .rd_sl_i             (rd_sl),
    .rd_sl1_i            (rd_sl1),
    .rd_off_i            (rd_off),
    .rd_x_o              (rd_x)
  );

  // ---------------------------------------------------------------------
  // segments and model table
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
