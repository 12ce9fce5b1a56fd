// ===========================================================================
// mspa_fd_filter.sv -- fractional-delay filter of one antenna path
// ===========================================================================
// Cubic Lagrange interpolator (spec 5.4) on the four samples x_j = x(m - j):
//
//     f = (sum_j h[u][j] * x_j + 8) >>> 4        separately for I and Q
//
// with h from mspa_tables_pkg::FILTER_COEF. Two register stages: the X
// stage holds the four samples read from the window and the coefficients
// looked up for u; the F stage holds fI, fQ and fI + fQ (for the rotator).

module mspa_fd_filter
  import mspa_tables_pkg::*;
(
  input  logic              clk_i,
  input  logic [31:0]       x_i,     // byte 0 = sample m-3 (x_3) .. byte 3 = sample m (x_0); {I, Q}
  input  logic [5:0]        u_i,
  output logic signed [8:0] fi_o,
  output logic signed [8:0] fq_o,
  output logic signed [9:0] fs_o     // fI + fQ
);

  // X stage
  logic [31:0]       x_q;
  logic signed [9:0] h_q [4];

  always_ff @(posedge clk_i) begin
    x_q <= x_i;
    for (int j = 0; j < 4; j++) begin
      h_q[j] <= FILTER_COEF[u_i][j];
    end
  end

  // F stage
  logic signed [3:0]  xi [4];
  logic signed [3:0]  xq [4];
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;
  logic signed [8:0]  f_i;
  logic signed [8:0]  f_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      xi[j] = x_q[8*(3-j)+4 +: 4];
      xq[j] = x_q[8*(3-j)   +: 4];
    end
    acc_i = 16'sd8;
    acc_q = 16'sd8;
    for (int j = 0; j < 4; j++) begin
      acc_i = acc_i + 16'(h_q[j] * xi[j]);
      acc_q = acc_q + 16'(h_q[j] * xq[j]);
    end
    f_i = 9'(acc_i >>> 4);
    f_q = 9'(acc_q >>> 4);
  end

  always_ff @(posedge clk_i) begin
    fi_o <= f_i;
    fq_o <= f_q;
    fs_o <= 10'(f_i) + 10'(f_q);
  end

endmodule
