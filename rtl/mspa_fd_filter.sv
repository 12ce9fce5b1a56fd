// ===========================================================================
// mspa_fd_filter.sv -- fractional-delay filter of one antenna path
// ===========================================================================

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

  // F1 stage
  logic signed [3:0]  xi [4];
  logic signed [3:0]  xq [4];
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;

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
  end

  logic signed [8:0] fi_q;
  logic signed [8:0] fq_q;
  logic              unused_acc;

  assign unused_acc = ^{acc_i[15:13], acc_i[3:0], acc_q[15:13], acc_q[3:0]};

  always_ff @(posedge clk_i) begin
    fi_q <= acc_i[12:4];
    fq_q <= acc_q[12:4];
  end

  // F2 stage
  always_ff @(posedge clk_i) begin
    fi_o <= fi_q;
    fq_o <= fq_q;
    fs_o <= 10'(fi_q) + 10'(fq_q);
  end

endmodule
