// ===========================================================================
// mspa_poly_eval.sv -- delay and phase polynomials of one antenna
// ===========================================================================

module mspa_poly_eval (
  input  logic        clk_i,
  input  logic        test_en_i,
  input  logic        en0_i,
  input  logic        en1_i,
  input  logic        en2_i,
  input  logic        en3_i,
  input  logic        ld0_i,
  input  logic        ld1_i,
  input  logic        ld2_i,
  input  logic        ld3_i,
  // next-segment coefficients: [0] delay c0, c1, c2, [3] phase c0, c1, c2
  input  logic [31:0] coef_i [6],
  output logic [23:0] dly_hi_o,
  output logic [23:0] ph_hi_o,
  output logic [15:0] dly_state_o    // x0[47:32] of the delay unless it is loaded
);

  // ripple-carry a + b + ci, kept small on purpose: no chain is longer
  // than 16 bits
  function automatic logic [16:0] f_add16(input logic [15:0] a, input logic [15:0] b, input logic ci);
    logic [16:0] s;
    logic        c;
    c = ci;
    for (int i = 0; i < 16; i++) begin
      s[i] = a[i] ^ b[i] ^ c;
      c    = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
    end
    s[16] = c;
    return s;
  endfunction

  logic g0clk;
  logic gcclk;
  logic g1clk;
  logic g2clk;
  logic g3clk;

  mspa_clock_gate u_cg0 (.clk_i(clk_i), .en_i(en0_i),          .test_en_i(test_en_i), .gclk_o(g0clk));
  mspa_clock_gate u_cgc (.clk_i(clk_i), .en_i(en0_i && ld0_i), .test_en_i(test_en_i), .gclk_o(gcclk));
  mspa_clock_gate u_cg1 (.clk_i(clk_i), .en_i(en1_i),          .test_en_i(test_en_i), .gclk_o(g1clk));
  mspa_clock_gate u_cg2 (.clk_i(clk_i), .en_i(en2_i),          .test_en_i(test_en_i), .gclk_o(g2clk));
  mspa_clock_gate u_cg3 (.clk_i(clk_i), .en_i(en3_i),          .test_en_i(test_en_i), .gclk_o(g3clk));

  logic [23:0] out_hi [2];
  logic [15:0] state_hi [2];

  // x1 = {a2, a1, a0} and x0 = {b2, b1, b0} in 16-bit slices. Stage k steps
  // slice k of x1 and slice k-1 of x0, each with the carry of the slice
  // below it from the stage before. A stage that loads a segment takes the
  // coefficients as the value of that sample.
  for (genvar i = 0; i < 2; i++) begin : g_poly
    localparam int SH = (i == 0) ? 16 : 8;

    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
    assign c0 = coef_i[3*i];
    assign c1 = coef_i[3*i+1];
    assign c2 = coef_i[3*i+2];

    logic [31:0] c2_q;        // c2 of the active segment
    logic [15:0] a0_q;
    logic [15:0] a1_q;
    logic [15:0] a2_q;
    logic [15:0] b0_q;
    logic [15:0] b1_q;
    logic [15:0] b2_q;

    // carries and slices that a later stage of the same sample needs
    logic        a0_cy_q;
    logic        a1_cy_q;
    logic        b0_cy_q;
    logic        b1_cy_q;
    logic [7:0]  a0_cp_q;     // a0[15:8], for the 8-bit shift
    logic [7:0]  a1_cp_q;     // a1[15:8], for the 8-bit shift
    logic        c2_sign_q;
    logic [7:0]  a2_cp_q;     // a2[15:8]
    logic [7:0]  b1_cp_q;     // b1[15:8], output bits 31:24 of x0

    // stage 0
    logic [15:0] a0;
    logic [16:0] a0_sum;
    assign a0     = ld0_i ? 16'h0000 : a0_q;
    assign a0_sum = f_add16(a0, ld0_i ? c2[15:0] : c2_q[15:0], 1'b0);

    always_ff @(posedge g0clk) begin
      a0_q    <= a0_sum[15:0];
      a0_cy_q <= a0_sum[16];
      a0_cp_q <= a0[15:8];
    end

    always_ff @(posedge gcclk) begin
      c2_q <= c2;
    end

    // stage 1
    logic [15:0] a1;
    logic [15:0] b0;
    logic [15:0] d0;
    logic [16:0] a1_sum;
    logic [16:0] b0_sum;
    assign a1     = ld1_i ? c1[15:0] : a1_q;
    assign b0     = ld1_i ? 16'h0000 : b0_q;
    assign d0     = (SH == 16) ? a1 : {a1[7:0], a0_cp_q};
    assign a1_sum = f_add16(a1, c2_q[31:16], a0_cy_q);
    assign b0_sum = f_add16(b0, d0, 1'b0);

    always_ff @(posedge g1clk) begin
      a1_q      <= a1_sum[15:0];
      a1_cy_q   <= a1_sum[16];
      b0_q      <= b0_sum[15:0];
      b0_cy_q   <= b0_sum[16];
      a1_cp_q   <= a1[15:8];
      c2_sign_q <= c2_q[31];
    end

    // stage 2
    logic [15:0] a2;
    logic [15:0] b1;
    logic [15:0] d1;
    logic [16:0] a2_sum;
    logic [16:0] b1_sum;
    assign a2     = ld2_i ? c1[31:16] : a2_q;
    assign b1     = ld2_i ? c0[15:0] : b1_q;
    assign d1     = (SH == 16) ? a2 : {a2[7:0], a1_cp_q};
    assign a2_sum = f_add16(a2, {16{c2_sign_q}}, a1_cy_q);
    assign b1_sum = f_add16(b1, d1, b0_cy_q);

    always_ff @(posedge g2clk) begin
      a2_q    <= a2_sum[15:0];
      b1_q    <= b1_sum[15:0];
      b1_cy_q <= b1_sum[16];
      a2_cp_q <= a2[15:8];
      b1_cp_q <= b1[15:8];
    end

    // stage 3
    logic [15:0] b2;
    logic [15:0] d2;
    logic [16:0] b2_sum;
    assign b2     = ld3_i ? c0[31:16] : b2_q;
    assign d2     = (SH == 16) ? {16{a2_cp_q[7]}} : {{8{a2_cp_q[7]}}, a2_cp_q};
    assign b2_sum = f_add16(b2, d2, b1_cy_q);

    always_ff @(posedge g3clk) begin
      b2_q <= b2_sum[15:0];
    end

    assign out_hi[i]   = {b2, b1_cp_q};
    assign state_hi[i] = b2_q;

    logic unused_carry;
    assign unused_carry = ^{a2_sum[16], b2_sum[16]};
  end

  assign dly_hi_o = out_hi[0];
  assign ph_hi_o  = out_hi[1];

  assign dly_state_o = state_hi[0];

  logic unused_state;
  assign unused_state = ^state_hi[1];

endmodule
