// ===========================================================================
// mspa_fringe_rotator.sv -- fringe rotator of one antenna path
// ===========================================================================
// Multiplies the filtered sample by exp(-j*2*pi*theta/2^16) (spec 5.5):
//
//     c = cos(i), s = sin(i), i = theta[15:8], from the quarter-wave table
//     yI = (fI*c + fQ*s + 256) >>> 9
//     yQ = (fQ*c - fI*s + 256) >>> 9
//
// Two register stages: the table look-up (registered in the same cycle as
// the filter output, CS stage) and the products (Y stage).

module mspa_fringe_rotator
  import mspa_tables_pkg::*;
(
  input  logic              clk_i,
  input  logic [7:0]        idx_i,   // theta[15:8], in the cycle the filter computes
  input  logic signed [8:0] fi_i,    // filter output register
  input  logic signed [8:0] fq_i,
  output logic signed [8:0] yi_o,
  output logic signed [8:0] yq_o
);

  function automatic logic signed [9:0] f_sin(input logic [7:0] i);
    logic [5:0] r;
    logic [6:0] rr;
    logic signed [9:0] v;
    r  = i[5:0];
    rr = 7'd64 - {1'b0, r};
    v  = i[6] ? SINE_QUARTER[rr] : SINE_QUARTER[{1'b0, r}];
    return i[7] ? -v : v;
  endfunction

  logic signed [9:0] c_q;
  logic signed [9:0] s_q;

  always_ff @(posedge clk_i) begin
    c_q <= f_sin(idx_i + 8'd64);
    s_q <= f_sin(idx_i);
  end

  logic signed [19:0] pi_c;
  logic signed [19:0] pq_s;
  logic signed [19:0] pq_c;
  logic signed [19:0] pi_s;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  always_comb begin
    pi_c  = 20'(fi_i * c_q);
    pq_s  = 20'(fq_i * s_q);
    pq_c  = 20'(fq_i * c_q);
    pi_s  = 20'(fi_i * s_q);
    sum_i = 21'(pi_c) + 21'(pq_s) + 21'sd256;
    sum_q = 21'(pq_c) - 21'(pi_s) + 21'sd256;
  end

  always_ff @(posedge clk_i) begin
    yi_o <= 9'(sum_i >>> 9);
    yq_o <= 9'(sum_q >>> 9);
  end

endmodule
