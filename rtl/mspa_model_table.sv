// ===========================================================================
// mspa_model_table.sv -- model table SRAM, access arbiter and fetch reads
// ===========================================================================
// One 256x32 SRAM holds the two segment slots of every antenna (interface
// section 3.4). Two users share its single port:
//
// - the segment fetch, which reads the 7 words of an armed slot in 7
//   consecutive cycles, and
// - configuration reads and (already admitted) writes of MODEL_TABLE.
//
// A fetch in progress goes first; a waiting configuration access is served
// before the next fetch starts, so it waits at most 7 cycles.
//
// Timing: the access is chosen in cycle x and loaded into the SRAM input
// registers at the end of x; the macro samples them at the end of x+1; its
// output (5.3 ns clock-to-output) goes straight into dout_q at the end of
// x+2; in x+3 the word is handed out (ns_* or cfg_done_o with cfg_rdata_o).

module mspa_model_table (
  input  logic        clk_i,
  input  logic        rst_i,
  input  logic        test_en_i,
  input  logic        test_mode_i,
  // configuration access (one outstanding at most)
  input  logic        cfg_req_i,
  input  logic        cfg_we_i,
  input  logic [7:0]  cfg_addr_i,
  input  logic [31:0] cfg_wdata_i,
  output logic        cfg_done_o,
  output logic [31:0] cfg_rdata_o,
  // segment fetch
  input  logic        fetch_req_i,
  input  logic [1:0]  fetch_ant_i,
  input  logic        fetch_slot_i,
  output logic        fetch_start_o,
  output logic        ns_we_o,
  output logic [1:0]  ns_ant_o,
  output logic [2:0]  ns_word_o,
  output logic        ns_last_o,
  output logic [31:0] ns_data_o
);

  // ---------------------------------------------------------------------
  // pending configuration access
  // ---------------------------------------------------------------------
  logic        cpend_q;
  logic        cwe_q;
  logic [7:0]  caddr_q;
  logic [31:0] cwdata_q;

  // fetch sequencer
  logic        fbusy_q;
  logic [1:0]  fant_q;
  logic        fslot_q;
  logic [2:0]  fword_q;

  // access chosen this cycle
  logic        op_v;
  logic        op_we;
  logic        op_fetch;
  logic [7:0]  op_addr;
  logic [31:0] op_din;
  logic [1:0]  op_ant;
  logic [2:0]  op_word;
  logic        cfg_take;

  always_comb begin
    op_v          = 1'b0;
    op_we         = 1'b0;
    op_fetch      = 1'b0;
    op_addr       = caddr_q;
    op_din        = cwdata_q;
    op_ant        = fant_q;
    op_word       = fword_q;
    fetch_start_o = 1'b0;
    cfg_take      = 1'b0;
    if (fbusy_q) begin
      op_v     = 1'b1;
      op_fetch = 1'b1;
      op_addr  = {fant_q, fslot_q, 2'b00, fword_q};
    end else if (cpend_q) begin
      op_v     = 1'b1;
      op_we    = cwe_q;
      cfg_take = 1'b1;
    end else if (fetch_req_i) begin
      op_v          = 1'b1;
      op_fetch      = 1'b1;
      op_addr       = {fetch_ant_i, fetch_slot_i, 5'd0};
      op_ant        = fetch_ant_i;
      op_word       = 3'd0;
      fetch_start_o = 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      cpend_q <= 1'b0;
      fbusy_q <= 1'b0;
      fword_q <= 3'd0;
    end else begin
      if (cfg_req_i) begin
        cpend_q <= 1'b1;
      end else if (cfg_take) begin
        cpend_q <= 1'b0;
      end
      if (fetch_start_o) begin
        fbusy_q <= 1'b1;
        fword_q <= 3'd1;
      end else if (fbusy_q) begin
        fword_q <= fword_q + 3'd1;
        if (fword_q == 3'd6) begin
          fbusy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (cfg_req_i) begin
      cwe_q    <= cfg_we_i;
      caddr_q  <= cfg_addr_i;
      cwdata_q <= cfg_wdata_i;
    end
    if (fetch_start_o) begin
      fant_q  <= fetch_ant_i;
      fslot_q <= fetch_slot_i;
    end
  end

  // ---------------------------------------------------------------------
  // SRAM input registers
  // ---------------------------------------------------------------------
  logic        ram_wen_q;
  logic        ram_ren_q;
  logic [7:0]  ram_addr_q;
  logic [31:0] ram_din_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      ram_wen_q <= 1'b0;
      ram_ren_q <= 1'b0;
    end else begin
      ram_wen_q <= op_v & op_we;
      ram_ren_q <= op_v & ~op_we;
    end
  end

  always_ff @(posedge clk_i) begin
    if (op_v) begin
      ram_addr_q <= op_addr;
      ram_din_q  <= op_din;
    end
  end

  logic [31:0] ram_dout;

  // The macro enable is t_v_q[0] below, the access tag of the input
  // registers, which is the same register (reset low, loaded with op_v).
  logic ram_men;

  mspa_sram_256x32 u_sram (
    .clk_i  (clk_i),
    .men_i  (ram_men),
    .wen_i  (ram_wen_q),
    .ren_i  (ram_ren_q),
    .addr_i (ram_addr_q),
    .din_i  (ram_din_q),
    .dout_o (ram_dout)
  );

  // ---------------------------------------------------------------------
  // access tags, aligned with the SRAM pipeline
  // ---------------------------------------------------------------------
  logic [2:0] t_v_q;      // [0] at the input registers, [1] at the macro edge, [2] with dout_q
  logic [2:0] t_rd_q;
  logic [2:0] t_fetch_q;
  logic [1:0] t_ant_q  [3];
  logic [2:0] t_word_q [3];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      t_v_q <= 3'b000;
    end else begin
      t_v_q <= {t_v_q[1:0], op_v};
    end
  end

  // The macro is held disabled in test mode, because its input registers are
  // scanned and shift would otherwise write the table at random.
  assign ram_men = t_v_q[0] & ~test_mode_i;

  always_ff @(posedge clk_i) begin
    t_rd_q      <= {t_rd_q[1:0], ~op_we};
    t_fetch_q   <= {t_fetch_q[1:0], op_fetch};
    t_ant_q[0]  <= op_ant;
    t_ant_q[1]  <= t_ant_q[0];
    t_ant_q[2]  <= t_ant_q[1];
    t_word_q[0] <= op_word;
    t_word_q[1] <= t_word_q[0];
    t_word_q[2] <= t_word_q[1];
  end

  // SRAM output register: no logic between the macro and this register; the
  // clock gate opens it in the cycle the read data is on the pins.
  logic        dout_gclk;
  logic [31:0] dout_q;

  mspa_clock_gate u_cg_dout (
    .clk_i     (clk_i),
    .en_i      (t_v_q[1] & t_rd_q[1]),
    .test_en_i (test_en_i),
    .gclk_o    (dout_gclk)
  );

  always_ff @(posedge dout_gclk) begin
    dout_q <= ram_dout;
  end

  assign ns_we_o     = t_v_q[2] & t_fetch_q[2];
  assign ns_ant_o    = t_ant_q[2];
  assign ns_word_o   = t_word_q[2];
  assign ns_last_o   = (t_word_q[2] == 3'd6);
  assign ns_data_o   = dout_q;
  assign cfg_done_o  = t_v_q[2] & ~t_fetch_q[2];
  assign cfg_rdata_o = t_rd_q[2] ? dout_q : 32'd0;

endmodule
