// ===========================================================================
// mspa_engine_regs.sv -- engine configuration port and registers
// ===========================================================================
// cfg_ port (interface 2, 3.3): a one-cycle cfg_req pulse, at most one
// outstanding, answered by a one-cycle cfg_ack pulse with cfg_rdata. Both
// directions are registered here. Register accesses are acknowledged in the
// cycle after the request register; MODEL_TABLE accesses go to the model
// table (fetch first, at most 7 cycles of wait) unless they are writes into
// an armed slot or the active slot of the antenna, which are refused
// (STATUS.refused[a], acknowledged normally, SRAM not written).

module mspa_engine_regs (
  input  logic        clk_i,
  input  logic        rst_i,
  // cfg_ port
  input  logic        cfg_req_i,
  input  logic        cfg_we_i,
  input  logic [8:0]  cfg_addr_i,
  input  logic [31:0] cfg_wdata_i,
  output logic        cfg_ack_o,
  output logic [31:0] cfg_rdata_o,
  // model table
  output logic        mt_req_o,
  output logic        mt_we_o,
  output logic [7:0]  mt_addr_o,
  output logic [31:0] mt_wdata_o,
  input  logic        mt_done_i,
  input  logic [31:0] mt_rdata_i,
  // arm bits
  output logic        arm_wr_o,
  output logic        armclr_wr_o,
  output logic [7:0]  arm_wdata_o,
  input  logic [7:0]  arm_i,
  input  logic [3:0]  loaded_i,
  input  logic [3:0]  act_slot_i,
  // status events
  input  logic [3:0]  refused_i,
  input  logic [3:0]  late_i,
  input  logic        overrun_i,
  // configuration
  output logic [1:0]  shift_o,
  output logic        est_en_o,
  output logic [3:0]  est_l_o,        // L limited to 4 .. 10
  output logic [7:0]  est_step_o,
  output logic [31:0] start_time_o,
  // read-only state
  input  logic        running_i,
  input  logic [3:0]  vview_i,
  input  logic [31:0] sample_index_i,
  input  logic [15:0] trim_i   [4],
  input  logic [31:0] origin_i [4],
  input  logic [31:0] admit_i  [4]
);

  // register offsets (cfg_addr[8] = 1)
  localparam logic [7:0] R_CONTROL      = 8'h00;
  localparam logic [7:0] R_ESTIMATOR    = 8'h01;
  localparam logic [7:0] R_ARM          = 8'h02;
  localparam logic [7:0] R_ARM_CLEAR    = 8'h03;
  localparam logic [7:0] R_STATUS       = 8'h04;
  localparam logic [7:0] R_ACTIVE       = 8'h05;
  localparam logic [7:0] R_SAMPLE_INDEX = 8'h06;
  localparam logic [7:0] R_START_TIME   = 8'h07;

  // input registers
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (cfg_req_i) begin
      we_q    <= cfg_we_i;
      addr_q  <= cfg_addr_i;
      wdata_q <= cfg_wdata_i;
    end
  end

  // registers
  logic [1:0]  control_q;
  logic        est_en_q;
  logic [3:0]  est_l_q;
  logic [7:0]  est_step_q;
  logic [31:0] start_time_q;
  logic [8:0]  status_q;

  // decode
  logic       is_reg;
  logic       reg_wr;
  logic [7:0] off;
  logic [1:0] mt_ant;
  logic       mt_slot;
  logic       mt_refused;

  assign is_reg     = addr_q[8];
  assign off        = addr_q[7:0];
  assign reg_wr     = req_q && is_reg && we_q;
  assign mt_ant     = addr_q[7:6];
  assign mt_slot    = addr_q[5];
  assign mt_refused = we_q && (arm_i[{mt_ant, mt_slot}]
                               || (loaded_i[mt_ant] && (act_slot_i[mt_ant] == mt_slot)));

  assign mt_req_o    = req_q && !is_reg && !mt_refused;
  assign mt_we_o     = we_q;
  assign mt_addr_o   = addr_q[7:0];
  assign mt_wdata_o  = wdata_q;
  assign arm_wr_o    = reg_wr && (off == R_ARM);
  assign armclr_wr_o = reg_wr && (off == R_ARM_CLEAR);
  assign arm_wdata_o = wdata_q[7:0];

  // read-back
  logic [31:0] rdata;

  always_comb begin
    rdata = 32'd0;
    unique casez (off)
      R_CONTROL:      rdata = {30'd0, control_q};
      R_ESTIMATOR:    rdata = {16'd0, est_step_q, est_l_q, 3'd0, est_en_q};
      R_ARM:          rdata = {24'd0, arm_i};
      R_STATUS:       rdata = {23'd0, status_q};
      R_ACTIVE:       rdata = {19'd0, vview_i, running_i, act_slot_i, loaded_i};
      R_SAMPLE_INDEX: rdata = sample_index_i;
      R_START_TIME:   rdata = start_time_q;
      8'b0000_10??:   rdata = {16'd0, trim_i[off[1:0]]};
      8'b0000_11??:   rdata = origin_i[off[1:0]];
      8'b0001_00??:   rdata = admit_i[off[1:0]];
      default:        rdata = 32'd0;
    endcase
  end

  // register writes and status
  logic [3:0] mt_refused_ev;
  always_comb begin
    mt_refused_ev = 4'd0;
    if (req_q && !is_reg && mt_refused) begin
      mt_refused_ev[mt_ant] = 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      control_q    <= 2'd2;
      est_en_q     <= 1'b0;
      est_l_q      <= 4'd6;
      est_step_q   <= 8'h10;
      start_time_q <= 32'd0;
      status_q     <= 9'd0;
    end else begin
      if (reg_wr && off == R_CONTROL) begin
        control_q <= wdata_q[1:0];
      end
      if (reg_wr && off == R_ESTIMATOR) begin
        est_en_q   <= wdata_q[0];
        est_l_q    <= wdata_q[7:4];
        est_step_q <= wdata_q[15:8];
      end
      if (reg_wr && off == R_START_TIME) begin
        start_time_q <= wdata_q;
      end
      status_q <= ((reg_wr && off == R_STATUS) ? (status_q & ~wdata_q[8:0]) : status_q)
                  | {overrun_i, late_i, refused_i | mt_refused_ev};
    end
  end

  // acknowledge
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      cfg_ack_o <= 1'b0;
    end else begin
      cfg_ack_o <= (req_q && (is_reg || mt_refused)) || mt_done_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (mt_done_i) begin
      cfg_rdata_o <= mt_rdata_i;
    end else if (req_q) begin
      cfg_rdata_o <= (is_reg && !we_q) ? rdata : 32'd0;
    end
  end

  assign shift_o      = control_q;
  assign est_en_o     = est_en_q;
  assign est_l_o      = (est_l_q < 4'd4) ? 4'd4 : ((est_l_q > 4'd10) ? 4'd10 : est_l_q);
  assign est_step_o   = est_step_q;
  assign start_time_o = start_time_q;

endmodule
