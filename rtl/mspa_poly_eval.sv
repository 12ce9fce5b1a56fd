// ===========================================================================
// mspa_poly_eval.sv -- delay and phase polynomials of one antenna
// ===========================================================================
// Each polynomial keeps x0, x1 (48 bits) and steps once per evaluated sample
// (spec 5.3):
//
//     x0 <= x0 + sext48(x1 >>> SH)      SH = 16 (delay), 8 (phase)
//     x1 <= x1 + sext48(c2)
//
// The 48-bit additions are split into 24-bit halves with a registered carry
// (ripple-carry, about 5 ns at the slow corner), and the halves are skewed
// over three evaluation stages so that one sample can be stepped in every
// cycle:
//
//     stage 0 (en0_i): x1[23:0]                       -> carry c1
//     stage 1 (en1_i): x1[47:24] (+c1), x0[23:0]      -> carry c0
//     stage 2 (en2_i): x0[47:24] (+c0)
//
// Each stage of a sample happens at least one cycle after the previous stage
// of that sample and no later than the same stage of the next sample; the
// few x1 bits that a later stage needs are copied when they are stepped.
// When a segment is loaded for sample n (ld*_i in the stage of that sample)
// the stage uses {c0,16'h0} and {c1,16'h0} as the value of sample n.
//
// dly_hi_o / ph_hi_o give x0[47:24] of the sample in stage 2.

module mspa_poly_eval (
  input  logic        clk_i,
  input  logic        test_en_i,
  input  logic        en0_i,
  input  logic        en1_i,
  input  logic        en2_i,
  input  logic        ld0_i,
  input  logic        ld1_i,
  input  logic        ld2_i,
  // next-segment coefficients: [0] delay c0, c1, c2, [3] phase c0, c1, c2
  input  logic [31:0] coef_i [6],
  output logic [23:0] dly_hi_o,
  output logic [23:0] ph_hi_o
);


  // ripple-carry addition, written out so that synthesis keeps it small
  function automatic logic [24:0] f_add24(input logic [23:0] a, input logic [23:0] b, input logic ci);
    logic [24:0] s;
    logic        c;
    c = ci;
    for (int i = 0; i < 24; i++) begin
      s[i] = a[i] ^ b[i] ^ c;
      c    = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
    end
    s[24] = c;
    return s;
  endfunction

  logic g0clk;
  logic gcclk;
  logic g1clk;
  logic g2clk;

  mspa_clock_gate u_cg0 (.clk_i(clk_i), .en_i(en0_i),          .test_en_i(test_en_i), .gclk_o(g0clk));
  mspa_clock_gate u_cgc (.clk_i(clk_i), .en_i(en0_i && ld0_i), .test_en_i(test_en_i), .gclk_o(gcclk));
  mspa_clock_gate u_cg1 (.clk_i(clk_i), .en_i(en1_i),          .test_en_i(test_en_i), .gclk_o(g1clk));
  mspa_clock_gate u_cg2 (.clk_i(clk_i), .en_i(en2_i),          .test_en_i(test_en_i), .gclk_o(g2clk));

  logic [23:0] out_hi [2];

  for (genvar i = 0; i < 2; i++) begin : g_poly
    localparam int SH  = (i == 0) ? 16 : 8;
    localparam int CPW = 24 - SH;

    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
    assign c0 = coef_i[3*i];
    assign c1 = coef_i[3*i+1];
    assign c2 = coef_i[3*i+2];

    logic [23:0]    x1_lo_q;
    logic           cy1_q;
    logic [CPW-1:0] x1lo_cp_q;   // x1[23:SH] of the sample in stage 1
    logic [31:0]    c2_q;        // c2 of the active segment
    logic [23:0]    x1_hi_q;
    logic [CPW-1:0] x1hi_cp_q;   // x1[47:24+SH] of the sample in stage 2
    logic [23:0]    x0_lo_q;
    logic           cy0_q;
    logic [23:0]    x0_hi_q;

    // stage 0
    logic [23:0] c2_use;
    logic [23:0] b1lo;
    assign c2_use = ld0_i ? c2[23:0] : c2_q[23:0];
    assign b1lo   = ld0_i ? {c1[7:0], 16'h0000} : x1_lo_q;

    always_ff @(posedge g0clk) begin
      {cy1_q, x1_lo_q} <= f_add24(b1lo, c2_use, 1'b0);
      x1lo_cp_q        <= b1lo[23:SH];
    end

    always_ff @(posedge gcclk) begin
      c2_q <= c2;
    end

    // stage 1
    logic [23:0] b1hi;
    logic [23:0] c2_hi;
    logic [23:0] add0_lo;
    logic [23:0] b0lo;
    assign b1hi    = ld1_i ? c1[31:8] : x1_hi_q;
    assign c2_hi   = {{16{c2_q[31]}}, c2_q[31:24]};
    assign add0_lo = {b1hi[SH-1:0], x1lo_cp_q};
    assign b0lo    = ld1_i ? {c0[7:0], 16'h0000} : x0_lo_q;

    always_ff @(posedge g1clk) begin
      x1_hi_q          <= 24'(f_add24(b1hi, c2_hi, cy1_q));
      x1hi_cp_q        <= b1hi[23:24-CPW];
      {cy0_q, x0_lo_q} <= f_add24(b0lo, add0_lo, 1'b0);
    end

    // stage 2
    logic [23:0] b0hi;
    logic [23:0] add0_hi;
    assign b0hi    = ld2_i ? c0[31:8] : x0_hi_q;
    assign add0_hi = {{SH{x1hi_cp_q[CPW-1]}}, x1hi_cp_q};

    always_ff @(posedge g2clk) begin
      x0_hi_q <= 24'(f_add24(b0hi, add0_hi, cy0_q));
    end

    assign out_hi[i] = b0hi;
  end

  assign dly_hi_o = out_hi[0];
  assign ph_hi_o  = out_hi[1];

endmodule
