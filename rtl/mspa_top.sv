// ===========================================================================
// mspa_top.sv -- Cavansite-MSPA top level
// ===========================================================================

module mspa_top
  import mspa_pkg::*;
(
  // Lanes
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic [3:0]  lane_data0,
  input  logic [3:0]  lane_data1,
  input  logic [3:0]  lane_data2,
  input  logic [3:0]  lane_data3,
  input  logic        lane_rst_n,

  // Beams
  output logic [7:0]  beam0_i,
  output logic [7:0]  beam0_q,
  output logic        beam0_valid,
  input  logic        beam0_ready,
  output logic [7:0]  beam1_i,
  output logic [7:0]  beam1_q,
  output logic        beam1_valid,
  input  logic        beam1_ready,
  output logic [7:0]  beam2_i,
  output logic [7:0]  beam2_q,
  output logic        beam2_valid,
  input  logic        beam2_ready,
  output logic [7:0]  beam3_i,
  output logic [7:0]  beam3_q,
  output logic        beam3_valid,
  input  logic        beam3_ready,

  // Core
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        epoch,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic         core_reset_n;
  logic         lane_rst_sync_n;
  logic         regport_rst_n;
  logic         epoch_rst_n;
  logic         xbar_rst_n;
  logic [3:0]   lane_fifo_rst_n;
  logic [3:0]   packer_rst_n;
  logic [3:0]   buffer_rst_n;
  logic [3:0]   beam_rst_n;

  // Lanes, by antenna
  logic [3:0]   lane_clock;
  logic [3:0]   lane_reset_n;
  logic [3:0]   lane_write_enable;
  logic [31:0]  lane_write_data;
  logic [3:0]   fifo_full;
  logic [3:0]   lane_overflow_toggle;
  logic [3:0]   lane_ready;
  logic [3:0]   sample_valid;
  logic [31:0]  sample;

  // Packers and buffers, by antenna
  logic [127:0] sample_count;
  logic [115:0] word_count;
  logic [3:0]   word_written;
  logic [3:0]   pending_valid;
  logic [39:0]  pending_word;
  logic [255:0] pending_data;
  logic         write_slot;
  logic [3:0]   access_read;
  logic [39:0]  access_word;
  logic [3:0]   read_valid;
  logic [39:0]  read_word;
  logic [255:0] read_data;

  // Crossbar, by engine
  logic         slot_open;
  logic [7:0]   slot_antenna;
  logic [3:0]   req_valid;
  logic [7:0]   req_antenna;
  logic [39:0]  req_word;
  logic [3:0]   rsp_valid;
  logic [7:0]   rsp_antenna;
  logic [39:0]  rsp_word;
  logic [255:0] rsp_data;

  // Epoch and top registers
  logic         epoch_pulse;
  logic [127:0] epoch_count;
  logic [3:0]   antenna_valid;
  logic [3:0]   antenna_enable;
  logic [15:0]  timeout;
  logic         count_load;
  logic [28:0]  load_word;

  // Engine configuration, register port side
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [8:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [127:0] cfg_reply;

  // Engine configuration, engine side
  logic [3:0]   engine_cfg_ack;
  logic [127:0] engine_cfg_rdata;

  // Beams, by engine
  logic [3:0]   beam_write;
  logic [31:0]  beam_write_i;
  logic [31:0]  beam_write_q;
  logic [15:0]  beam_space;
  logic [3:0]   beam_overflow;

  // ===========================================================================
  // Core resets
  // ===========================================================================

  mspa_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  // Each unit takes the synchronized reset through a register of its own,
  // placed beside it, so that no single net carries the reset across the die.
  // Every unit is one stage behind the synchronizer and leaves reset in the
  // same cycle. The copies are marked keep because synthesis would otherwise
  // merge them back into one flop.
  (* keep *)
  always_ff @(posedge core_clk) begin
    regport_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    epoch_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    xbar_rst_n <= core_reset_n;
  end

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_fifo_rst_n[antenna] <= core_reset_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      packer_rst_n[antenna] <= core_reset_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      buffer_rst_n[antenna] <= core_reset_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      beam_rst_n[antenna] <= core_reset_n;
    end
  end

  // Lane reset as seen by the core side of every lane FIFO
  mspa_reset_sync u_lane_reset_sync (
    .clk    (core_clk),
    .arst_n (lane_rst_n),
    .rst_n  (lane_rst_sync_n)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  mspa_lane_rx u_lane_rx0 (
    .lane_clk        (lane_clk0),
    .lane_data       (lane_data0),
    .lane_rst_n      (lane_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .core_ready      (lane_ready[0]),
    .fifo_full       (fifo_full[0]),
    .lane_clock      (lane_clock[0]),
    .lane_reset_n    (lane_reset_n[0]),
    .write_enable    (lane_write_enable[0]),
    .write_data      (lane_write_data[7:0]),
    .overflow_toggle (lane_overflow_toggle[0])
  );

  mspa_lane_fifo u_lane_fifo0 (
    .lane_clock      (lane_clock[0]),
    .lane_reset_n    (lane_reset_n[0]),
    .write_enable    (lane_write_enable[0]),
    .write_data      (lane_write_data[7:0]),
    .full            (fifo_full[0]),
    .core_clk        (core_clk),
    .rst_n           (lane_fifo_rst_n[0]),
    .lane_rst_sync_n (lane_rst_sync_n),
    .ready           (lane_ready[0]),
    .read_valid      (sample_valid[0]),
    .read_data       (sample[7:0])
  );

  mspa_lane_rx u_lane_rx1 (
    .lane_clk        (lane_clk1),
    .lane_data       (lane_data1),
    .lane_rst_n      (lane_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .core_ready      (lane_ready[1]),
    .fifo_full       (fifo_full[1]),
    .lane_clock      (lane_clock[1]),
    .lane_reset_n    (lane_reset_n[1]),
    .write_enable    (lane_write_enable[1]),
    .write_data      (lane_write_data[15:8]),
    .overflow_toggle (lane_overflow_toggle[1])
  );

  mspa_lane_fifo u_lane_fifo1 (
    .lane_clock      (lane_clock[1]),
    .lane_reset_n    (lane_reset_n[1]),
    .write_enable    (lane_write_enable[1]),
    .write_data      (lane_write_data[15:8]),
    .full            (fifo_full[1]),
    .core_clk        (core_clk),
    .rst_n           (lane_fifo_rst_n[1]),
    .lane_rst_sync_n (lane_rst_sync_n),
    .ready           (lane_ready[1]),
    .read_valid      (sample_valid[1]),
    .read_data       (sample[15:8])
  );

  mspa_lane_rx u_lane_rx2 (
    .lane_clk        (lane_clk2),
    .lane_data       (lane_data2),
    .lane_rst_n      (lane_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .core_ready      (lane_ready[2]),
    .fifo_full       (fifo_full[2]),
    .lane_clock      (lane_clock[2]),
    .lane_reset_n    (lane_reset_n[2]),
    .write_enable    (lane_write_enable[2]),
    .write_data      (lane_write_data[23:16]),
    .overflow_toggle (lane_overflow_toggle[2])
  );

  mspa_lane_fifo u_lane_fifo2 (
    .lane_clock      (lane_clock[2]),
    .lane_reset_n    (lane_reset_n[2]),
    .write_enable    (lane_write_enable[2]),
    .write_data      (lane_write_data[23:16]),
    .full            (fifo_full[2]),
    .core_clk        (core_clk),
    .rst_n           (lane_fifo_rst_n[2]),
    .lane_rst_sync_n (lane_rst_sync_n),
    .ready           (lane_ready[2]),
    .read_valid      (sample_valid[2]),
    .read_data       (sample[23:16])
  );

  mspa_lane_rx u_lane_rx3 (
    .lane_clk        (lane_clk3),
    .lane_data       (lane_data3),
    .lane_rst_n      (lane_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .core_ready      (lane_ready[3]),
    .fifo_full       (fifo_full[3]),
    .lane_clock      (lane_clock[3]),
    .lane_reset_n    (lane_reset_n[3]),
    .write_enable    (lane_write_enable[3]),
    .write_data      (lane_write_data[31:24]),
    .overflow_toggle (lane_overflow_toggle[3])
  );

  mspa_lane_fifo u_lane_fifo3 (
    .lane_clock      (lane_clock[3]),
    .lane_reset_n    (lane_reset_n[3]),
    .write_enable    (lane_write_enable[3]),
    .write_data      (lane_write_data[31:24]),
    .full            (fifo_full[3]),
    .core_clk        (core_clk),
    .rst_n           (lane_fifo_rst_n[3]),
    .lane_rst_sync_n (lane_rst_sync_n),
    .ready           (lane_ready[3]),
    .read_valid      (sample_valid[3]),
    .read_data       (sample[31:24])
  );

  // ===========================================================================
  // Packers and delay buffers
  // ===========================================================================

  mspa_packer u_packer0 (
    .core_clk      (core_clk),
    .rst_n         (packer_rst_n[0]),
    .sample_valid  (sample_valid[0]),
    .sample        (sample[7:0]),
    .count_load    (count_load),
    .load_word     (load_word),
    .write_slot    (write_slot),
    .sample_count  (sample_count[31:0]),
    .word_count    (word_count[28:0]),
    .word_written  (word_written[0]),
    .pending_valid (pending_valid[0]),
    .pending_word  (pending_word[9:0]),
    .pending_data  (pending_data[63:0])
  );

  mspa_delay_buffer u_delay_buffer0 (
    .core_clk    (core_clk),
    .rst_n       (buffer_rst_n[0]),
    .access_read (access_read[0]),
    .access_word (access_word[9:0]),
    .write_slot  (write_slot),
    .write_valid (pending_valid[0]),
    .write_word  (pending_word[9:0]),
    .write_data  (pending_data[63:0]),
    .read_valid  (read_valid[0]),
    .read_word   (read_word[9:0]),
    .read_data   (read_data[63:0])
  );

  mspa_packer u_packer1 (
    .core_clk      (core_clk),
    .rst_n         (packer_rst_n[1]),
    .sample_valid  (sample_valid[1]),
    .sample        (sample[15:8]),
    .count_load    (count_load),
    .load_word     (load_word),
    .write_slot    (write_slot),
    .sample_count  (sample_count[63:32]),
    .word_count    (word_count[57:29]),
    .word_written  (word_written[1]),
    .pending_valid (pending_valid[1]),
    .pending_word  (pending_word[19:10]),
    .pending_data  (pending_data[127:64])
  );

  mspa_delay_buffer u_delay_buffer1 (
    .core_clk    (core_clk),
    .rst_n       (buffer_rst_n[1]),
    .access_read (access_read[1]),
    .access_word (access_word[19:10]),
    .write_slot  (write_slot),
    .write_valid (pending_valid[1]),
    .write_word  (pending_word[19:10]),
    .write_data  (pending_data[127:64]),
    .read_valid  (read_valid[1]),
    .read_word   (read_word[19:10]),
    .read_data   (read_data[127:64])
  );

  mspa_packer u_packer2 (
    .core_clk      (core_clk),
    .rst_n         (packer_rst_n[2]),
    .sample_valid  (sample_valid[2]),
    .sample        (sample[23:16]),
    .count_load    (count_load),
    .load_word     (load_word),
    .write_slot    (write_slot),
    .sample_count  (sample_count[95:64]),
    .word_count    (word_count[86:58]),
    .word_written  (word_written[2]),
    .pending_valid (pending_valid[2]),
    .pending_word  (pending_word[29:20]),
    .pending_data  (pending_data[191:128])
  );

  mspa_delay_buffer u_delay_buffer2 (
    .core_clk    (core_clk),
    .rst_n       (buffer_rst_n[2]),
    .access_read (access_read[2]),
    .access_word (access_word[29:20]),
    .write_slot  (write_slot),
    .write_valid (pending_valid[2]),
    .write_word  (pending_word[29:20]),
    .write_data  (pending_data[191:128]),
    .read_valid  (read_valid[2]),
    .read_word   (read_word[29:20]),
    .read_data   (read_data[191:128])
  );

  mspa_packer u_packer3 (
    .core_clk      (core_clk),
    .rst_n         (packer_rst_n[3]),
    .sample_valid  (sample_valid[3]),
    .sample        (sample[31:24]),
    .count_load    (count_load),
    .load_word     (load_word),
    .write_slot    (write_slot),
    .sample_count  (sample_count[127:96]),
    .word_count    (word_count[115:87]),
    .word_written  (word_written[3]),
    .pending_valid (pending_valid[3]),
    .pending_word  (pending_word[39:30]),
    .pending_data  (pending_data[255:192])
  );

  mspa_delay_buffer u_delay_buffer3 (
    .core_clk    (core_clk),
    .rst_n       (buffer_rst_n[3]),
    .access_read (access_read[3]),
    .access_word (access_word[39:30]),
    .write_slot  (write_slot),
    .write_valid (pending_valid[3]),
    .write_word  (pending_word[39:30]),
    .write_data  (pending_data[255:192]),
    .read_valid  (read_valid[3]),
    .read_word   (read_word[39:30]),
    .read_data   (read_data[255:192])
  );

  // ===========================================================================
  // Crossbar
  // ===========================================================================

  mspa_xbar u_xbar (
    .core_clk     (core_clk),
    .rst_n        (xbar_rst_n),
    .slot_open    (slot_open),
    .slot_antenna (slot_antenna),
    .req_valid    (req_valid),
    .req_antenna  (req_antenna),
    .req_word     (req_word),
    .rsp_valid    (rsp_valid),
    .rsp_antenna  (rsp_antenna),
    .rsp_word     (rsp_word),
    .rsp_data     (rsp_data),
    .write_slot   (write_slot),
    .access_read  (access_read),
    .access_word  (access_word),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read_data    (read_data)
  );

  // ===========================================================================
  // Epoch and register port
  // ===========================================================================

  mspa_epoch u_epoch (
    .core_clk        (core_clk),
    .rst_n           (epoch_rst_n),
    .epoch           (epoch),
    .sample_count    (sample_count),
    .lane_ready      (lane_ready),
    .lane_rst_sync_n (lane_rst_sync_n),
    .antenna_enable  (antenna_enable),
    .timeout         (timeout),
    .word_written    (word_written),
    .count_load      (count_load),
    .epoch_pulse     (epoch_pulse),
    .epoch_count     (epoch_count),
    .antenna_valid   (antenna_valid)
  );

  mspa_regport u_regport (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .rst_n                (regport_rst_n),
    .test_mode            (test_mode),
    .antenna_enable       (antenna_enable),
    .timeout              (timeout),
    .count_load           (count_load),
    .load_word            (load_word),
    .antenna_valid        (antenna_valid),
    .sample_count         (sample_count),
    .epoch_count          (epoch_count),
    .lane_overflow_toggle (lane_overflow_toggle),
    .lane_ready           (lane_ready),
    .beam_overflow        (beam_overflow),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata)
  );

  // ===========================================================================
  // Engine ports
  // ===========================================================================

  // The configuration bus and the engine reset pass through one register
  // beside each engine, because engine 0 lies 4.3 mm from the register port
  // and the engine's inputs leave little of the cycle. The floorplan keeps the
  // g_engine_port registers at the engine's west pins. The outgoing word is
  // the same for every engine, so it is marked keep to stop synthesis from
  // sharing one copy. A reply word is zero without its acknowledge, and only
  // one request is ever outstanding, so the four replies are merged by an OR
  // at the register port instead of a mux on the engine index.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_port
    logic        reset_n;
    logic        request;
    logic        write;
    logic [8:0]  address;
    logic [31:0] write_data;
    logic        acknowledge;
    logic [31:0] read_result;

    (* keep *)
    always_ff @(posedge core_clk) begin
      reset_n <= core_reset_n;
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        request     <= 1'b0;
        acknowledge <= 1'b0;
      end else begin
        request     <= cfg_req[engine];
        acknowledge <= engine_cfg_ack[engine];
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      write      <= cfg_we;
      address    <= cfg_addr;
      write_data <= cfg_wdata;
    end

    always_ff @(posedge core_clk) begin
      read_result <= engine_cfg_ack[engine] ? engine_cfg_rdata[32*engine +: 32] : '0;
    end

    assign cfg_ack[engine]            = acknowledge;
    assign cfg_reply[32*engine +: 32] = read_result;
  end

  assign cfg_rdata = cfg_reply[31:0] | cfg_reply[63:32] | cfg_reply[95:64] | cfg_reply[127:96];

  // ===========================================================================
  // Engines
  // ===========================================================================

  mspa_engine u_engine0 (
    .core_clk          (core_clk),
    .rst_n             (g_engine_port[0].reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .xbar_slot_open    (slot_open),
    .xbar_slot_antenna (slot_antenna[1:0]),
    .xbar_req_valid    (req_valid[0]),
    .xbar_req_antenna  (req_antenna[1:0]),
    .xbar_req_word     (req_word[9:0]),
    .xbar_rsp_valid    (rsp_valid[0]),
    .xbar_rsp_antenna  (rsp_antenna[1:0]),
    .xbar_rsp_word     (rsp_word[9:0]),
    .xbar_rsp_data     (rsp_data[63:0]),
    .buf_word_count    (word_count),
    .buf_antenna_valid (antenna_valid),
    .epoch             (epoch_pulse),
    .epoch_count       (epoch_count),
    .cfg_req           (g_engine_port[0].request),
    .cfg_we            (g_engine_port[0].write),
    .cfg_addr          (g_engine_port[0].address),
    .cfg_wdata         (g_engine_port[0].write_data),
    .cfg_ack           (engine_cfg_ack[0]),
    .cfg_rdata         (engine_cfg_rdata[31:0]),
    .beam_i            (beam_write_i[7:0]),
    .beam_q            (beam_write_q[7:0]),
    .beam_valid        (beam_write[0]),
    .beam_space        (beam_space[3:0])
  );

  mspa_engine u_engine1 (
    .core_clk          (core_clk),
    .rst_n             (g_engine_port[1].reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .xbar_slot_open    (slot_open),
    .xbar_slot_antenna (slot_antenna[3:2]),
    .xbar_req_valid    (req_valid[1]),
    .xbar_req_antenna  (req_antenna[3:2]),
    .xbar_req_word     (req_word[19:10]),
    .xbar_rsp_valid    (rsp_valid[1]),
    .xbar_rsp_antenna  (rsp_antenna[3:2]),
    .xbar_rsp_word     (rsp_word[19:10]),
    .xbar_rsp_data     (rsp_data[127:64]),
    .buf_word_count    (word_count),
    .buf_antenna_valid (antenna_valid),
    .epoch             (epoch_pulse),
    .epoch_count       (epoch_count),
    .cfg_req           (g_engine_port[1].request),
    .cfg_we            (g_engine_port[1].write),
    .cfg_addr          (g_engine_port[1].address),
    .cfg_wdata         (g_engine_port[1].write_data),
    .cfg_ack           (engine_cfg_ack[1]),
    .cfg_rdata         (engine_cfg_rdata[63:32]),
    .beam_i            (beam_write_i[15:8]),
    .beam_q            (beam_write_q[15:8]),
    .beam_valid        (beam_write[1]),
    .beam_space        (beam_space[7:4])
  );

  mspa_engine u_engine2 (
    .core_clk          (core_clk),
    .rst_n             (g_engine_port[2].reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .xbar_slot_open    (slot_open),
    .xbar_slot_antenna (slot_antenna[5:4]),
    .xbar_req_valid    (req_valid[2]),
    .xbar_req_antenna  (req_antenna[5:4]),
    .xbar_req_word     (req_word[29:20]),
    .xbar_rsp_valid    (rsp_valid[2]),
    .xbar_rsp_antenna  (rsp_antenna[5:4]),
    .xbar_rsp_word     (rsp_word[29:20]),
    .xbar_rsp_data     (rsp_data[191:128]),
    .buf_word_count    (word_count),
    .buf_antenna_valid (antenna_valid),
    .epoch             (epoch_pulse),
    .epoch_count       (epoch_count),
    .cfg_req           (g_engine_port[2].request),
    .cfg_we            (g_engine_port[2].write),
    .cfg_addr          (g_engine_port[2].address),
    .cfg_wdata         (g_engine_port[2].write_data),
    .cfg_ack           (engine_cfg_ack[2]),
    .cfg_rdata         (engine_cfg_rdata[95:64]),
    .beam_i            (beam_write_i[23:16]),
    .beam_q            (beam_write_q[23:16]),
    .beam_valid        (beam_write[2]),
    .beam_space        (beam_space[11:8])
  );

  mspa_engine u_engine3 (
    .core_clk          (core_clk),
    .rst_n             (g_engine_port[3].reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .xbar_slot_open    (slot_open),
    .xbar_slot_antenna (slot_antenna[7:6]),
    .xbar_req_valid    (req_valid[3]),
    .xbar_req_antenna  (req_antenna[7:6]),
    .xbar_req_word     (req_word[39:30]),
    .xbar_rsp_valid    (rsp_valid[3]),
    .xbar_rsp_antenna  (rsp_antenna[7:6]),
    .xbar_rsp_word     (rsp_word[39:30]),
    .xbar_rsp_data     (rsp_data[255:192]),
    .buf_word_count    (word_count),
    .buf_antenna_valid (antenna_valid),
    .epoch             (epoch_pulse),
    .epoch_count       (epoch_count),
    .cfg_req           (g_engine_port[3].request),
    .cfg_we            (g_engine_port[3].write),
    .cfg_addr          (g_engine_port[3].address),
    .cfg_wdata         (g_engine_port[3].write_data),
    .cfg_ack           (engine_cfg_ack[3]),
    .cfg_rdata         (engine_cfg_rdata[127:96]),
    .beam_i            (beam_write_i[31:24]),
    .beam_q            (beam_write_q[31:24]),
    .beam_valid        (beam_write[3]),
    .beam_space        (beam_space[15:12])
  );

  // ===========================================================================
  // Beam ports
  // ===========================================================================

  mspa_beam_out u_beam_out0 (
    .core_clk    (core_clk),
    .rst_n       (beam_rst_n[0]),
    .write_valid (beam_write[0]),
    .write_i     (beam_write_i[7:0]),
    .write_q     (beam_write_q[7:0]),
    .space       (beam_space[3:0]),
    .overflow    (beam_overflow[0]),
    .beam_i      (beam0_i),
    .beam_q      (beam0_q),
    .beam_valid  (beam0_valid),
    .beam_ready  (beam0_ready)
  );

  mspa_beam_out u_beam_out1 (
    .core_clk    (core_clk),
    .rst_n       (beam_rst_n[1]),
    .write_valid (beam_write[1]),
    .write_i     (beam_write_i[15:8]),
    .write_q     (beam_write_q[15:8]),
    .space       (beam_space[7:4]),
    .overflow    (beam_overflow[1]),
    .beam_i      (beam1_i),
    .beam_q      (beam1_q),
    .beam_valid  (beam1_valid),
    .beam_ready  (beam1_ready)
  );

  mspa_beam_out u_beam_out2 (
    .core_clk    (core_clk),
    .rst_n       (beam_rst_n[2]),
    .write_valid (beam_write[2]),
    .write_i     (beam_write_i[23:16]),
    .write_q     (beam_write_q[23:16]),
    .space       (beam_space[11:8]),
    .overflow    (beam_overflow[2]),
    .beam_i      (beam2_i),
    .beam_q      (beam2_q),
    .beam_valid  (beam2_valid),
    .beam_ready  (beam2_ready)
  );

  mspa_beam_out u_beam_out3 (
    .core_clk    (core_clk),
    .rst_n       (beam_rst_n[3]),
    .write_valid (beam_write[3]),
    .write_i     (beam_write_i[31:24]),
    .write_q     (beam_write_q[31:24]),
    .space       (beam_space[15:12]),
    .overflow    (beam_overflow[3]),
    .beam_i      (beam3_i),
    .beam_q      (beam3_q),
    .beam_valid  (beam3_valid),
    .beam_ready  (beam3_ready)
  );

endmodule
