// ===========================================================================
// mspa_segment_ctrl.sv -- arm bits, segment fetch and load decisions
// ===========================================================================

module mspa_segment_ctrl
  import mspa_pkg::*;
#(
  localparam int APA = 4 / ANTENNA_PATHS
) (
  input  logic        clk_i,
  input  logic        rst_i,
  input  logic        test_en_i,
  // configuration
  input  logic        arm_wr_i,        // write of ARM (write 1 to arm)
  input  logic        armclr_wr_i,     // write of ARM_CLEAR (write 1 to disarm)
  input  logic [7:0]  wdata_i,
  output logic [7:0]  arm_o,
  output logic [3:0]  refused_o,       // arming refused (pulse per antenna)
  output logic [3:0]  late_o,          // late slot found (pulse per antenna)
  output logic [3:0]  loaded_o,        // antenna has an active segment
  output logic [3:0]  act_slot_o,      // active slot of each antenna
  // model table fetch
  output logic        fetch_req_o,
  output logic [1:0]  fetch_ant_o,
  output logic        fetch_slot_o,
  input  logic        fetch_start_i,
  input  logic        ns_we_i,
  input  logic [1:0]  ns_ant_i,
  input  logic [2:0]  ns_word_i,
  input  logic        ns_last_i,
  input  logic [31:0] ns_data_i,
  // evaluation
  input  logic        start_i,         // start epoch: drop every active segment
  input  logic        eval_i,          // sample n_i is evaluated in this cycle
  input  logic [31:0] n_i,
  input  logic [3:0]  busy_i,          // a load of the antenna is still in the evaluator
  output logic [3:0]  ld_o,            // slot loaded for sample n_i (valid with eval_i)
  // next-segment registers: [antenna][word], word 0 START, 1..3 delay c0..c2, 4..6 phase c0..c2
  output logic [6:0][31:0] ns_o [4]
);

  logic [7:0] arm_q;
  logic [3:0] fetched_q;    // next-segment registers hold the armed slot
  logic [3:0] fetching_q;   // fetch in progress
  logic [3:0] aborted_q;    // the fetch in progress was overtaken
  logic [3:0] fslot_q;      // slot held (or being fetched) in the next-segment registers
  logic [3:0] loaded_q;
  logic [3:0] act_slot_q;

  // ---------------------------------------------------------------------
  // next-segment registers, one clock gate per word
  // ---------------------------------------------------------------------
  logic [6:0][31:0] ns_q [4];

  for (genvar a = 0; a < 4; a++) begin : g_ns_ant
    for (genvar w = 0; w < 7; w++) begin : g_ns_word
      logic gclk;
      mspa_clock_gate u_cg (
        .clk_i     (clk_i),
        .en_i      (ns_we_i && (ns_ant_i == 2'(a)) && (ns_word_i == 3'(w))),
        .test_en_i (test_en_i),
        .gclk_o    (gclk)
      );
      logic [31:0] q;
      always_ff @(posedge gclk) begin
        q <= ns_data_i;
      end
      assign ns_q[a][w] = q;
    end
  end

  assign ns_o = ns_q;

  // ---------------------------------------------------------------------
  // Load and late decisions for sample n_i
  // ---------------------------------------------------------------------
  logic [3:0] late_d;
  logic [3:0] fetched_d;
  logic [3:0] fetched_e;     // state with the effect of the last evaluated sample
  logic [7:0] arm_e;
  logic [3:0] loaded_e;
  logic [3:0] act_slot_e;

  // Sign of S - n. Bit 31 takes the borrow out of bits 30:0, which is
  // found from the two halves, so that no borrow chain exceeds 16 bits.
  function automatic logic f_neg_diff(input logic [31:0] x, input logic [31:0] y);
    logic lo_less;
    logic hi_less;
    logic hi_same;
    lo_less = (x[15:0] < y[15:0]);
    hi_less = (x[30:16] < y[30:16]);
    hi_same = (x[30:16] == y[30:16]);
    return x[31] ^ y[31] ^ (hi_less | (hi_same & lo_less));
  endfunction

  if (APA == 1) begin : g_decide_now
    for (genvar a = 0; a < 4; a++) begin : g_ant
      assign ld_o[a]   = fetched_e[a] & (ns_q[a][0] == n_i);
      assign late_d[a] = fetched_e[a] & f_neg_diff(ns_q[a][0], n_i);
    end

  end else begin : g_decide_ahead
    // The decisions are formed a cycle ahead, from the next fetched state
    // and the n_i of this cycle. The engine evaluates only when n_i did not
    // change in the cycle before.
    logic [3:0] ld_q;
    logic [3:0] late_q;

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        ld_q   <= 4'd0;
        late_q <= 4'd0;
      end else begin
        for (int a = 0; a < 4; a++) begin
          ld_q[a]   <= fetched_d[a] & (ns_q[a][0] == n_i);
          late_q[a] <= fetched_d[a] & f_neg_diff(ns_q[a][0], n_i);
        end
      end
    end

    assign ld_o   = ld_q;
    assign late_d = late_q;
  end

  // ---------------------------------------------------------------------
  // fetch request: lowest antenna that needs one
  // ---------------------------------------------------------------------
  logic [3:0] need;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      need[a] = (arm_e[2*a] | arm_e[2*a+1]) & ~fetched_e[a] & ~fetching_q[a] & ~busy_i[a];
    end
    fetch_req_o = |need;
    fetch_ant_o = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (need[a]) begin
        fetch_ant_o = 2'(a);
      end
    end
    fetch_slot_o = arm_e[2*fetch_ant_o+1];
  end

  // ---------------------------------------------------------------------
  // state update
  // ---------------------------------------------------------------------
  logic [7:0] arm_d;
  logic [3:0] fetching_d;
  logic [3:0] aborted_d;
  logic [3:0] fslot_d;
  logic [3:0] loaded_d;
  logic [3:0] act_slot_d;
  logic [3:0] refused_d;

  // The load or late decision of an evaluated sample takes effect from
  // flops in the cycle after, so the evaluate enable reaches no other
  // logic. Every use sees the state with that effect applied.
  logic [3:0] ev_ld_q;
  logic [3:0] ev_late_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      ev_ld_q   <= 4'd0;
      ev_late_q <= 4'd0;
    end else begin
      ev_ld_q   <= eval_i ? ld_o : 4'd0;
      ev_late_q <= eval_i ? (late_d & ~ld_o) : 4'd0;
    end
  end

  always_comb begin
    arm_e      = arm_q;
    fetched_e  = fetched_q;
    loaded_e   = loaded_q;
    act_slot_e = act_slot_q;
    for (int a = 0; a < 4; a++) begin
      if (ev_ld_q[a] || ev_late_q[a]) begin
        arm_e[2*a+fslot_q[a]] = 1'b0;
        fetched_e[a]          = 1'b0;
      end
      if (ev_ld_q[a]) begin
        loaded_e[a]   = 1'b1;
        act_slot_e[a] = fslot_q[a];
      end
    end
  end

  always_comb begin
    arm_d      = arm_e;
    fetched_d  = fetched_e;
    fetching_d = fetching_q;
    aborted_d  = aborted_q;
    fslot_d    = fslot_q;
    loaded_d   = loaded_e;
    act_slot_d = act_slot_e;
    refused_d  = 4'd0;

    for (int a = 0; a < 4; a++) begin
      // ARM_CLEAR. A slot that a sample of this cycle loads is disarmed and
      // then loaded, which leaves the same state as a load that wins.
      if (armclr_wr_i) begin
        for (int s = 0; s < 2; s++) begin
          if (wdata_i[2*a+s] && arm_e[2*a+s]) begin
            arm_d[2*a+s] = 1'b0;
            if (fslot_q[a] == s[0]) begin
              fetched_d[a] = 1'b0;
            end
            if (fetching_q[a]) begin
              aborted_d[a] = 1'b1;
            end
          end
        end
      end

      // ARM: a write of both slots is taken as slot 0, and slot 1 is refused
      if (arm_wr_i && (wdata_i[2*a+:2] == 2'b11)) begin
        refused_d[a] = 1'b1;
      end
      if (arm_wr_i && (wdata_i[2*a+:2] != 2'b00)) begin
        if (arm_e[2*a + (wdata_i[2*a] ? 1 : 0)]) begin
          refused_d[a] = 1'b1;
        end else if (!arm_e[2*a + (wdata_i[2*a] ? 0 : 1)]) begin
          arm_d[2*a + (wdata_i[2*a] ? 0 : 1)] = 1'b1;
          fetched_d[a] = 1'b0;
          if (fetching_q[a]) begin
            aborted_d[a] = 1'b1;
          end
        end
      end

      // fetch start and completion
      if (fetch_start_i && fetch_ant_o == 2'(a)) begin
        fetching_d[a] = 1'b1;
        aborted_d[a]  = 1'b0;
        fslot_d[a]    = fetch_slot_o;
      end
      if (ns_we_i && ns_last_i && ns_ant_i == 2'(a)) begin
        fetching_d[a] = 1'b0;
        fetched_d[a]  = ~aborted_d[a] & arm_d[2*a+fslot_q[a]];
      end
    end

    if (start_i) begin
      loaded_d = 4'd0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      arm_q      <= 8'd0;
      fetched_q  <= 4'd0;
      fetching_q <= 4'd0;
      aborted_q  <= 4'd0;
      fslot_q    <= 4'd0;
      loaded_q   <= 4'd0;
      act_slot_q <= 4'd0;
    end else begin
      arm_q      <= arm_d;
      fetched_q  <= fetched_d;
      fetching_q <= fetching_d;
      aborted_q  <= aborted_d;
      fslot_q    <= fslot_d;
      loaded_q   <= loaded_d;
      act_slot_q <= act_slot_d;
    end
  end

  assign arm_o      = arm_e;
  assign refused_o  = refused_d;
  assign late_o     = ev_late_q;
  assign loaded_o   = loaded_e;
  assign act_slot_o = act_slot_e;

endmodule
