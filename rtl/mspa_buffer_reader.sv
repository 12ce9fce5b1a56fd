// ===========================================================================
// mspa_buffer_reader.sv -- delay-buffer reads, word windows and word checks
// ===========================================================================

module mspa_buffer_reader
  import mspa_pkg::*;
#(
  localparam int APA = 4 / ANTENNA_PATHS,
  localparam int PHW = (APA == 4) ? 2 : 1,    // phase bits that are used
  localparam int NW  = (APA == 1) ? 4 : 3     // window words per antenna
) (
  input  logic              clk_i,
  input  logic              rst_i,
  input  logic              test_en_i,
  input  logic              flush_i,
  input  logic [3:0]        flush_ant_i,  // flush the window of these antennas
  // crossbar and word counts (engine ports, registered here)
  input  logic              xbar_slot_open_i,
  input  logic [1:0]        xbar_slot_antenna_i,
  output logic              xbar_req_valid_o,
  output logic [1:0]        xbar_req_antenna_o,
  output logic [9:0]        xbar_req_word_o,
  input  logic              xbar_rsp_valid_i,
  input  logic [1:0]        xbar_rsp_antenna_i,
  input  logic [9:0]        xbar_rsp_word_i,
  input  logic [63:0]       xbar_rsp_data_i,
  input  logic [115:0]      buf_word_count_i,
  // head sample (H) and the sample behind it (D2)
  input  logic [3:0][28:0]  h_wo_i,
  input  logic [3:0]        h_sp_i,       // the head sample spans two words
  input  logic [3:0][28:0]  d2_wo_i,      // one cycle per sample: the D2 sample
  input  logic [3:0]        d2_sp_i,
  input  logic [3:0]        adv_near_i,   // more cycles per sample: the next head
  input  logic [1:0]        adv_dd_i [4], // starts 0 .. NW-1 words after B
  input  logic              h_adv_i,      // H takes the D2 sample at the end of this cycle
  input  logic [3:0]        h_load_i,     // the head word of the antenna is written now
  input  logic [3:0][12:0]  h_wo_next_i,  // ... with these low bits
  input  logic [3:0]        fetch_en_i,   // antennas whose words are wanted
  output logic [3:0]        cmp_o,
  output logic [3:0]        sfo_o,
  output logic [3:0]        ovr_o,
  output logic [3:0]        rdy_o,
  output logic              chk_ok_o,     // the check registers judge the head sample
  output logic [1:0]        h_slot_o [4], // window slot of the head sample's oldest word
  output logic [1:0]        h_slot1_o [4],// ... and of the word after it
  // window read ports, one per antenna path, selected a cycle ahead
  input  logic [1:0]        rd_ph_i,                   // phase: path p reads antenna p*APA + ph
  input  logic [1:0]        rd_sl_i  [ANTENNA_PATHS],  // window slot of the oldest word
  input  logic [1:0]        rd_sl1_i [ANTENNA_PATHS],  // window slot of the word after it
  input  logic [2:0]        rd_off_i [ANTENNA_PATHS],  // (m - 3)[2:0]
  output logic [31:0]       rd_x_o   [ANTENNA_PATHS]   // samples m-3 (byte 0) .. m (byte 3), a cycle later
);

  // ---------------------------------------------------------------------
  // input registers
  // ---------------------------------------------------------------------
  logic        slot_open_q;
  logic [1:0]  slot_ant_q;
  logic        rsp_v_q;
  logic [1:0]  rsp_ant_q;
  logic [9:0]  rsp_word_q;
  logic [63:0] rsp_data_q;
  logic [28:0] wc_q [4];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      slot_open_q <= 1'b0;
      rsp_v_q     <= 1'b0;
    end else begin
      slot_open_q <= xbar_slot_open_i;
      rsp_v_q     <= xbar_rsp_valid_i;
    end
  end

  always_ff @(posedge clk_i) begin
    slot_ant_q <= xbar_slot_antenna_i;
    rsp_ant_q  <= xbar_rsp_antenna_i;
    rsp_word_q <= xbar_rsp_word_i;
    rsp_data_q <= xbar_rsp_data_i;
    for (int a = 0; a < 4; a++) begin
      wc_q[a] <= buf_word_count_i[29*a +: 29];
    end
  end

  // ---------------------------------------------------------------------
  // Per-antenna state
  // ---------------------------------------------------------------------
  // The window is flushed a cycle after the engine asks for it, which keeps
  // the engine's flush off these paths. The flush undoes whatever the window
  // did in between, and a request made then is among the responses that it
  // discards.
  logic       flush_q;
  logic [3:0] flush_ant_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      flush_q     <= 1'b0;
      flush_ant_q <= 4'd0;
    end else begin
      flush_q     <= flush_i;
      flush_ant_q <= flush_ant_i;
    end
  end

  logic [2:0] nreq_q  [4];
  logic [NW-1:0] vld_q [4];
  logic [1:0] bslot_q [4];
  logic [1:0] bslot_d [4];
  logic [1:0] acc_slot [4];
  logic [2:0] outst_q [4];
  logic [2:0] disc_q  [4];
  logic [3:0] want_q;
  logic [3:0] chg_q;
  logic [9:0] nw_q    [4];

  logic [3:0] req_now;
  logic [3:0] accept;
  logic [3:0] cmp_d;
  logic [3:0] sfo_d;
  logic [3:0] ovr_d;
  logic [3:0] rdy_d;

  logic [2:0] nreq_d  [4];
  logic [NW-1:0] vld_d [4];
  logic [2:0] outst_d [4];
  logic [2:0] disc_d  [4];
  logic [3:0] want_d;
  logic [3:0] chg_d;
  logic [9:0] nw_d    [4];

  // word-distance judgements on d = wc - w (modulo 2^29), as bit tests
  function automatic logic f_complete(input logic [28:0] d, input logic sp);
    // newest word wo + sp complete: 1 <= d - sp <= 2^28
    logic low;   // d in [1 + sp, 2^28 - 1]
    logic top;   // d in [2^28, 2^28 + sp]
    low = !d[28] && (d[27:1] != 27'd0 || (d[0] && !sp));
    top = d[28] && (d[27:1] == 27'd0) && (!d[0] || sp);
    return low || top;
  endfunction

  function automatic logic f_safe(input logic [28:0] d);
    // 1 <= d <= 1022
    return (d[28:10] == 19'd0) && (d[9:0] != 10'd0) && (d[9:0] != 10'h3FF);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic f_over(input logic [28:0] d);
    // d >= 1020 (= 0x3FC)
    return (d[28:10] != 19'd0) || (d[9:2] == 8'hFF);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ripple-carry a - b
  function automatic logic [28:0] f_sub29(input logic [28:0] a, input logic [28:0] b);
    logic [28:0] s;
    logic        c;
    c = 1'b1;
    for (int i = 0; i < 29; i++) begin
      s[i] = a[i] ^ ~b[i] ^ c;
      c    = (a[i] & ~b[i]) | (c & (a[i] ^ ~b[i]));
    end
    return s;
  endfunction

  // slot arithmetic modulo NW
  function automatic logic [1:0] f_wrap(input logic [2:0] x);   // x < 2*NW
    return (x >= 3'(NW)) ? 2'(x - 3'(NW)) : x[1:0];
  endfunction

  for (genvar a = 0; a < 4; a++) begin : g_ant
    logic [28:0]   b;
    logic [28:0]   do_h;
    logic [28:0]   dd;
    logic          near;        // the D2 sample starts 0 .. NW-1 words after B
    logic [1:0]    bs;          // slot of word B
    logic [1:0]    bs1;         // slot of word B+1
    logic          rsp_here;
    logic          drop;
    logic [9:0]    roff;
    logic [1:0]    rslot;
    logic          flush_a;
    logic [2:0]    n1;
    logic [NW-1:0] vset;
    logic [NW-1:0] keep;
    logic [10:0]   room_hi;

    assign b = h_wo_i[a];

    // With two or more cycles per sample, wc - B is formed in two halves:
    // the low half in the cycle the head word is written (from its new low
    // bits) and the high half in the next, from a copy of the same word
    // count. The checks therefore see the word count one cycle later.
    if (APA == 1) begin : g_direct
      assign do_h = f_sub29(wc_q[a], b);
      logic unused_load;
      assign unused_load = ^{h_load_i[a], h_wo_next_i[a]};
    end else begin : g_split
      logic [13:0] low_cur;
      logic [13:0] low_next;
      logic [12:0] low_q;
      logic        borrow_q;
      logic [15:0] wc_high_q;
      logic [15:0] high;

      // both low differences are formed, and the write of the head word only
      // selects between them
      function automatic logic [13:0] f_low(input logic [12:0] x, input logic [12:0] y);
        logic [13:0] r;
        logic        c;
        c = 1'b0;
        for (int i = 0; i < 13; i++) begin
          r[i] = x[i] ^ y[i] ^ c;
          c    = (~x[i] & y[i]) | (c & ~(x[i] ^ y[i]));
        end
        r[13] = c;
        return r;
      endfunction

      assign low_cur  = f_low(wc_q[a][12:0], b[12:0]);
      assign low_next = f_low(wc_q[a][12:0], h_wo_next_i[a]);

      always_ff @(posedge clk_i) begin
        low_q     <= h_load_i[a] ? low_next[12:0] : low_cur[12:0];
        borrow_q  <= h_load_i[a] ? low_next[13] : low_cur[13];
        wc_high_q <= wc_q[a][28:13];
      end

      always_comb begin
        logic c;
        c = borrow_q;
        for (int i = 0; i < 16; i++) begin
          high[i] = wc_high_q[i] ^ b[13+i] ^ c;
          c       = (~wc_high_q[i] & b[13+i]) | (c & ~(wc_high_q[i] ^ b[13+i]));
        end
      end

      assign do_h = {high, low_q};
    end

    if (APA == 1) begin : g_dd
      assign dd   = f_sub29(d2_wo_i[a], b);
      assign near = (dd[28:2] == 27'd0);
      logic unused_adv;
      assign unused_adv = ^{adv_near_i[a], adv_dd_i[a]};
    end else begin : g_adv
      assign dd   = {27'd0, adv_dd_i[a]};
      assign near = adv_near_i[a];
      logic unused_d2;
      assign unused_d2 = ^{d2_wo_i[a], dd[28:2]};
    end
    assign bs   = bslot_q[a];
    assign bs1  = f_wrap({1'b0, bs} + 3'd1);
    assign h_slot_o[a]  = bs;
    assign h_slot1_o[a] = bs1;

    // checks of the head sample; with more than one cycle per sample the
    // head is judged in the cycle after it moved in or its head word was
    // written (chk_ok_o low in that cycle). With one cycle per sample the
    // incoming sample is judged too, and the engine writes a recomputed head
    // word inside its stall, which lasts a cycle longer.
    logic cmp_h, sfo_h, ovr_h, rdy_h;
    assign cmp_h = f_complete(do_h, h_sp_i[a]);
    assign sfo_h = f_safe(do_h);
    assign ovr_h = f_over(do_h);
    assign rdy_h = vld_q[a][bs] & (~h_sp_i[a] | vld_q[a][bs1]);

    if (APA == 1) begin : g_incoming
      logic [28:0] do_d;
      logic [1:0]  ds;
      logic [1:0]  ds1;
      logic cmp_i, sfo_i, ovr_i, rdy_i;
      assign ds    = f_wrap({1'b0, bs} + {1'b0, dd[1:0]});
      assign ds1   = f_wrap({1'b0, ds} + 3'd1);
      assign do_d  = f_sub29(wc_q[a], d2_wo_i[a]);
      assign cmp_i = f_complete(do_d, d2_sp_i[a]);
      assign sfo_i = f_safe(do_d);
      assign ovr_i = f_over(do_d);
      assign rdy_i = near & vld_q[a][ds] & (~d2_sp_i[a] | ((dd[1:0] != 2'd3) & vld_q[a][ds1]));
      assign cmp_d[a] = h_adv_i ? cmp_i : cmp_h;
      assign sfo_d[a] = h_adv_i ? sfo_i : sfo_h;
      assign ovr_d[a] = h_adv_i ? ovr_i : ovr_h;
      assign rdy_d[a] = h_adv_i ? rdy_i : rdy_h;
    end else begin : g_refresh
      logic unused_sp;
      assign unused_sp = d2_sp_i[a];
      assign cmp_d[a] = cmp_h;
      assign sfo_d[a] = sfo_h;
      assign ovr_d[a] = ovr_h;
      assign rdy_d[a] = rdy_h;
    end

    // request made in this cycle (announcement registered in the last one)
    assign req_now[a] = slot_open_q && (slot_ant_q == 2'(a)) && want_q[a] && !chg_q[a];

    // response in the response register in this cycle: word B + roff
    assign rsp_here  = rsp_v_q && (rsp_ant_q == 2'(a));
    assign drop      = rsp_here && (disc_q[a] != 3'd0);
    assign roff      = rsp_word_q - b[9:0];
    assign rslot     = f_wrap({1'b0, bs} + {1'b0, roff[1:0]});
    assign accept[a] = rsp_here && !drop && (roff < {7'd0, nreq_q[a]});
    assign acc_slot[a] = rslot;

    assign flush_a = flush_q || flush_ant_q[a] || (h_adv_i && !near);
    assign n1      = nreq_q[a] + {2'd0, req_now[a]};

    always_comb begin
      vset = '0;
      if (accept[a]) begin
        vset[rslot] = 1'b1;
      end
      for (int i = 0; i < NW; i++) begin
        // offset of slot i from B
        keep[i] = (f_wrap(3'(i) + 3'(NW) - {1'b0, bs}) >= dd[1:0]);
      end

      outst_d[a] = outst_q[a] + {2'd0, req_now[a]} - {2'd0, rsp_here};
      bslot_d[a] = bs;
      if (flush_a) begin
        nreq_d[a]  = 3'd0;
        vld_d[a]   = '0;
        disc_d[a]  = outst_d[a];
        bslot_d[a] = 2'd0;
      end else begin
        disc_d[a] = disc_q[a] - {2'd0, drop};
        if (h_adv_i) begin
          nreq_d[a]  = (n1 > {1'b0, dd[1:0]}) ? n1 - {1'b0, dd[1:0]} : 3'd0;
          vld_d[a]   = (vld_q[a] | vset) & keep;
          bslot_d[a] = f_wrap({1'b0, bs} + {1'b0, dd[1:0]});
        end else begin
          nreq_d[a] = n1;
          vld_d[a]  = vld_q[a] | vset;
        end
      end

      chg_d[a]  = req_now[a] || flush_a || (h_adv_i && (dd[1:0] != 2'd0));
      // the next word B + nreq is safe: nreq + 1 <= wc - B <= nreq + 1022
      room_hi   = 11'(SAFE_WORDS) + {8'd0, nreq_q[a]};
      want_d[a] = fetch_en_i[a] && (nreq_q[a] < 3'(NW))
                  && ((do_h[28:3] != 26'd0) || (do_h[2:0] > nreq_q[a]))
                  && (do_h[28:11] == 18'd0) && (do_h[10:0] <= room_hi);
      nw_d[a]   = b[9:0] + {7'd0, nreq_q[a]};
    end

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        nreq_q[a]  <= 3'd0;
        vld_q[a]   <= '0;
        outst_q[a] <= 3'd0;
        disc_q[a]  <= 3'd0;
        want_q[a]  <= 1'b0;
        chg_q[a]   <= 1'b0;
        bslot_q[a] <= 2'd0;
      end else begin
        nreq_q[a]  <= nreq_d[a];
        vld_q[a]   <= vld_d[a];
        outst_q[a] <= outst_d[a];
        disc_q[a]  <= disc_d[a];
        want_q[a]  <= want_d[a];
        chg_q[a]   <= chg_d[a];
        bslot_q[a] <= bslot_d[a];
      end
    end

    always_ff @(posedge clk_i) begin
      nw_q[a] <= nw_d[a];
    end
  end

  // ---------------------------------------------------------------------
  // check registers for the head sample
  // ---------------------------------------------------------------------
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      cmp_o    <= 4'd0;
      sfo_o    <= 4'd0;
      ovr_o    <= 4'd0;
      rdy_o    <= 4'd0;
      chk_ok_o <= 1'b0;
    end else begin
      cmp_o    <= cmp_d;
      sfo_o    <= sfo_d;
      ovr_o    <= ovr_d;
      rdy_o    <= rdy_d;
      chk_ok_o <= (APA == 1) || (!h_adv_i && (h_load_i == 4'd0));
    end
  end

  // ---------------------------------------------------------------------
  // request register
  // ---------------------------------------------------------------------
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      xbar_req_valid_o <= 1'b0;
    end else begin
      xbar_req_valid_o <= |req_now;
    end
  end

  always_ff @(posedge clk_i) begin
    xbar_req_antenna_o <= slot_ant_q;
    xbar_req_word_o    <= nw_q[slot_ant_q];
  end

  // ---------------------------------------------------------------------
  // window registers: 4 antennas x 4 words, one clock gate per word
  // ---------------------------------------------------------------------
  logic [63:0] win_q [4][NW];

  for (genvar a = 0; a < 4; a++) begin : g_win_ant
    for (genvar i = 0; i < NW; i++) begin : g_win_word
      logic gclk;
      mspa_clock_gate u_cg (
        .clk_i     (clk_i),
        .en_i      (accept[a] && (acc_slot[a] == 2'(i))),
        .test_en_i (test_en_i),
        .gclk_o    (gclk)
      );
      logic [63:0] q;
      always_ff @(posedge gclk) begin
        q <= rsp_data_q;
      end
      assign win_q[a][i] = q;
    end
  end

  // Read ports: 4 consecutive samples from the oldest needed word and the
  // next. The word selects are registered as one-hot vectors over the words
  // of the antennas of the path.
  for (genvar p = 0; p < ANTENNA_PATHS; p++) begin : g_rd
    logic [APA*NW-1:0] sel_lo_q;
    logic [APA*NW-1:0] sel_hi_q;
    logic [2:0]        off_q;
    logic [63:0]       lo;
    logic [63:0]       hi;
    logic [87:0]       bytes;

    always_ff @(posedge clk_i) begin
      for (int q = 0; q < APA; q++) begin
        for (int i = 0; i < NW; i++) begin
          sel_lo_q[q*NW + i] <= (rd_ph_i[PHW-1:0] == PHW'(q)) && (rd_sl_i[p] == 2'(i));
          sel_hi_q[q*NW + i] <= (rd_ph_i[PHW-1:0] == PHW'(q)) && (rd_sl1_i[p] == 2'(i));
        end
      end
      off_q <= rd_off_i[p];
    end

    always_comb begin
      lo = 64'd0;
      hi = 64'd0;
      for (int q = 0; q < APA; q++) begin
        for (int i = 0; i < NW; i++) begin
          lo = lo | ({64{sel_lo_q[q*NW + i]}} & win_q[p*APA + q][i]);
          hi = hi | ({64{sel_hi_q[q*NW + i]}} & win_q[p*APA + q][i]);
        end
      end
    end

    assign bytes = {hi[23:0], lo};
    logic unused_hi;
    assign unused_hi = ^hi[63:24];
    assign rd_x_o[p] = bytes[8*off_q +: 32];
  end

  logic unused_ph;
  assign unused_ph = ^rd_ph_i;

  // ---------------------------------------------------------------------
  // Read latency checks
  // ---------------------------------------------------------------------
  // Every response must reach its window register within 7 cycles of its
  // request register. Stage k of the history holds the request that was in
  // the request register k cycles ago. The response of a request made at the
  // end of cycle c+1 is in the response register in c+7 (k = 5), and k = 6
  // is the last cycle allowed.
  logic [6:1] r11_v_q;
  logic [6:1] r11_done_q;
  logic [1:0] r11_ant_q  [1:6];
  logic [9:0] r11_word_q [1:6];
  logic [6:1] r11_hit;

  always_comb begin
    r11_hit = 6'd0;
    for (int k = 6; k >= 1; k--) begin
      if (rsp_v_q && r11_v_q[k] && !r11_done_q[k] && (r11_hit == 6'd0)
          && (r11_ant_q[k] == rsp_ant_q) && (r11_word_q[k] == rsp_word_q)) begin
        r11_hit[k] = 1'b1;
      end
    end
  end

  // The checks wait for a key that only reset loads, because gate-level runs
  // start from random and all-ones states. A one-bit flag would read as set
  // in half of the random starts.
  localparam logic [15:0] CHECK_KEY = 16'hC35A;

  logic [15:0] check_key_q;
  logic        checking;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      check_key_q <= CHECK_KEY;
    end
  end

  assign checking = !rst_i && (check_key_q == CHECK_KEY);

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      r11_v_q    <= 6'd0;
      r11_done_q <= 6'd0;
    end else begin
      r11_v_q    <= {r11_v_q[5:1], xbar_req_valid_o};
      r11_done_q <= {r11_done_q[5:1] | r11_hit[5:1], 1'b0};
    end
    r11_ant_q[1]  <= xbar_req_antenna_o;
    r11_word_q[1] <= xbar_req_word_o;
    for (int k = 2; k < 7; k++) begin
      r11_ant_q[k]  <= r11_ant_q[k-1];
      r11_word_q[k] <= r11_word_q[k-1];
    end
    if (checking) begin
      a_r11_response_has_request: assert (!rsp_v_q || (r11_hit != 6'd0))
        else $error("R11: response without a request in the last 7 cycles");
      a_r11_request_answered: assert (!r11_v_q[6] || r11_done_q[6] || r11_hit[6])
        else $error("R11: request not answered within 7 cycles");
    end
  end

endmodule
