// ===========================================================================
// mspa_four_state_tb.sv -- control outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module mspa_four_state_tb;

  localparam int  RESET_CYCLES = 40;
  localparam int  CHECK_CYCLES = 3000;
  localparam int  EPOCH_CYCLE  = 600;
  localparam int  ACK_TIMEOUT  = 200;
  localparam int  REPORT_LIMIT = 4;

  // =========================================================================
  // Clocks and stimulus
  // =========================================================================

  logic        core_clk   = 1'b0;
  logic        reg_clk    = 1'b0;
  logic [3:0]  lane_clk   = 4'b0000;
  logic [3:0]  lane_data [4];
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        reg_rst_n  = 1'b0;
  logic        epoch      = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic [3:0]  beam_ready = 4'b1111;

  always #4.255 core_clk = ~core_clk;
  always #20.0  reg_clk  = ~reg_clk;

  // Every lane starts at its own phase, as the four digitizers are unrelated.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_data[lane] = 4'(lane);
      #(1.3 + 3.1 * lane);
      forever #10.0 lane_clk[lane] = ~lane_clk[lane];
    end

    // Data change half-way between the edges, like the centre-aligned pins
    always @(lane_clk[lane]) begin
      #5.0 lane_data[lane] = lane_data[lane] + 4'd3;
    end
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic [3:0]  beam_valid;
  logic [7:0]  beam_i [4];
  logic [7:0]  beam_q [4];

  mspa_top dut (
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .lane_rst_n  (lane_rst_n),
    .beam0_i     (beam_i[0]),
    .beam0_q     (beam_q[0]),
    .beam0_valid (beam_valid[0]),
    .beam0_ready (beam_ready[0]),
    .beam1_i     (beam_i[1]),
    .beam1_q     (beam_q[1]),
    .beam1_valid (beam_valid[1]),
    .beam1_ready (beam_ready[1]),
    .beam2_i     (beam_i[2]),
    .beam2_q     (beam_q[2]),
    .beam2_valid (beam_valid[2]),
    .beam2_ready (beam_ready[2]),
    .beam3_i     (beam_i[3]),
    .beam3_q     (beam_q[3]),
    .beam3_valid (beam_valid[3]),
    .beam3_ready (beam_ready[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .epoch       (epoch),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Monitor
  // =========================================================================

  localparam int OUTPUTS = 6;

  bit checking = 1'b0;
  int samples  [OUTPUTS];
  int unknown  [OUTPUTS];
  int high     [OUTPUTS];
  int failures = 0;

  function automatic logic [7:0] output_value(input int index);
    case (index)
      0:       return {7'd0, reg_ack};
      1:       return {7'd0, beam_valid[0]};
      2:       return {7'd0, beam_valid[1]};
      3:       return {7'd0, beam_valid[2]};
      4:       return {7'd0, beam_valid[3]};
      default: return scan_out;
    endcase
  endfunction

  function automatic string output_name(input int index);
    case (index)
      0:       return "reg_ack";
      1:       return "beam0_valid";
      2:       return "beam1_valid";
      3:       return "beam2_valid";
      4:       return "beam3_valid";
      default: return "scan_out";
    endcase
  endfunction

  task automatic sample_outputs(input string clock);
    logic [7:0] value;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = output_value(index);
      samples[index]++;
      if (^value === 1'bx) begin
        unknown[index]++;
        if (unknown[index] <= REPORT_LIMIT) begin
          if (index == OUTPUTS - 1) begin
            $display("note: %s is %b at %0.3f ns (%s edge)", output_name(index), value, $realtime, clock);
          end else begin
            $display("note: %s is %b at %0.3f ns (%s edge)", output_name(index), value[0], $realtime, clock);
          end
        end
      end else if (value != 8'd0) begin
        high[index]++;
      end
    end
  endtask

  // Sampled away from the edges that move them
  always @(negedge core_clk) begin
    if (checking) begin
      sample_outputs("core_clk");
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      sample_outputs("reg_clk");
    end
  end

  // =========================================================================
  // Register port
  // =========================================================================

  int accesses = 0;

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #2.0;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    #2.0;
    reg_req = 1'b0;
    if (waited >= ACK_TIMEOUT) begin
      $display("note: no acknowledge for address 0x%03h", address);
      return;
    end

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited < ACK_TIMEOUT) begin
      accesses++;
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    checking   = 1'b1;

    fork
      begin
        reg_access(1'b0, 12'h000, '0);
        reg_access(1'b1, 12'h001, 32'hF);
        reg_access(1'b0, 12'h002, '0);
      end
      begin
        repeat (EPOCH_CYCLE) @(posedge core_clk);
        #1.0 epoch = 1'b1;
        repeat (4) @(posedge core_clk);
        #1.0 epoch = 1'b0;
      end
      begin
        repeat (CHECK_CYCLES) @(posedge core_clk);
      end
    join

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS four-state %s: known in all %0d samples after reset, set in %0d",
                 output_name(index), samples[index], high[index]);
      end else begin
        $display("FAIL four-state %s: unknown in %0d of %0d samples after reset",
                 output_name(index), unknown[index], samples[index]);
        failures++;
      end
    end

    if (accesses == 3) begin
      $display("PASS four-state register port: 3 of 3 accesses completed after reset");
    end else begin
      $display("FAIL four-state register port: %0d of 3 accesses completed after reset", accesses);
      failures++;
    end

    $display("four-state done: %0d failed", failures);
    $finish;
  end

endmodule
