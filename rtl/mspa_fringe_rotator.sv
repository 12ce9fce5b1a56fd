// ===========================================================================
// mspa_fringe_rotator.sv -- fringe rotator of one antenna path
// ===========================================================================
// Multiplies the filtered sample by exp(-j*2*pi*theta/2^16) (spec 5.5):
//
//     c = cos(i), s = sin(i), i = theta[15:8], from the quarter-wave table
//     yI = (fI*c + fQ*s + 256) >>> 9
//     yQ = (fQ*c - fI*s + 256) >>> 9
//
// The table gives A = Q[r] and B = Q[64-r] (r = i[5:0]); sin and cos are
// +-A and +-B by the quadrant. The complex product uses three multipliers,
// with the exact same integer result:
//
//     k1 = c * (fI + fQ),  k2 = fI * (-s - c),  k3 = fQ * (c - s)
//     fI*c + fQ*s = k1 - k3,   fQ*c - fI*s = k1 + k2
//
// Two register stages: the table look-up (CS stage, registered in the same
// cycle as the filter output) and the products (Y stage).

module mspa_fringe_rotator
  import mspa_tables_pkg::*;
(
  input  logic              clk_i,
  input  logic [7:0]        idx_i,   // theta[15:8], in the cycle the filter computes
  input  logic signed [8:0] fi_i,    // filter output register
  input  logic signed [8:0] fq_i,
  input  logic signed [9:0] fs_i,    // fI + fQ
  output logic signed [8:0] yi_o,
  output logic signed [8:0] yq_o
);

  // table look-up
  logic [5:0]         r;
  logic [6:0]         rr;
  logic signed [10:0] qa;
  logic signed [10:0] qb;
  logic signed [10:0] s;
  logic signed [10:0] c;

  assign r  = idx_i[5:0];
  assign rr = 7'd64 - {1'b0, r};
  assign qa = 11'(SINE_QUARTER[{1'b0, r}]);
  assign qb = 11'(SINE_QUARTER[rr]);
  // sin: q0 A, q1 B, q2 -A, q3 -B;  cos = sin(i + 64): q0 B, q1 -A, q2 -B, q3 A
  assign s  = idx_i[6] ? (idx_i[7] ? -qb : qb) : (idx_i[7] ? -qa : qa);
  assign c  = idx_i[6] ? ((idx_i[7] ^ idx_i[6]) ? -qa : qa) : ((idx_i[7] ^ idx_i[6]) ? -qb : qb);

  logic signed [9:0]  c_q;     // cos, fits 10 bits
  logic signed [10:0] nsc_q;   // -s - c
  logic signed [10:0] cms_q;   // c - s

  always_ff @(posedge clk_i) begin
    c_q   <= 10'(c);
    nsc_q <= -s - c;
    cms_q <= c - s;
  end

  // products
  logic signed [20:0] k1;
  logic signed [20:0] k2;
  logic signed [20:0] k3;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  always_comb begin
    k1    = 21'(fs_i * c_q);
    k2    = 21'(fi_i * nsc_q);
    k3    = 21'(fq_i * cms_q);
    sum_i = k1 - k3 + 21'sd256;
    sum_q = k1 + k2 + 21'sd256;
  end

  always_ff @(posedge clk_i) begin
    yi_o <= 9'(sum_i >>> 9);
    yq_o <= 9'(sum_q >>> 9);
  end

endmodule
