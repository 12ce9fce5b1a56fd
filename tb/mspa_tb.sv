// ===========================================================================
// mspa_tb.sv -- self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module mspa_tb;

  // =========================================================================
  // Script and monitor codes
  // =========================================================================

  localparam int OP_END      = 'h00;
  localparam int OP_WRITE    = 'h01;
  localparam int OP_READ     = 'h02;
  localparam int OP_REQUEST  = 'h03;
  localparam int OP_COMPLETE = 'h04;
  localparam int OP_RUN      = 'h05;
  localparam int OP_HOLD     = 'h06;
  localparam int OP_REBASE   = 'h07;
  localparam int OP_EPOCH    = 'h08;
  localparam int OP_WAIT     = 'h09;
  localparam int OP_RESET    = 'h0A;
  localparam int OP_READY    = 'h0B;
  localparam int OP_EXPECT   = 'h0C;
  localparam int OP_MODE     = 'h0D;
  localparam int OP_DONE     = 'h0E;
  localparam int OP_MEASURE  = 'h10;
  localparam int OP_FIGURE   = 'h11;
  localparam int OP_WATCHDOG = 'h12;
  localparam int OP_AGREE    = 'h13;
  localparam int OP_PHASE    = 'h14;
  localparam int OP_TEST     = 'h15;
  localparam int OP_MOVING   = 'h16;
  localparam int OP_PULSE    = 'h17;

  localparam int MODE_OFF    = 0;
  localparam int MODE_FORBID = 1;
  localparam int MODE_EXACT  = 2;
  localparam int MODE_PREFIX = 3;
  localparam int MODE_RESYNC = 4;
  localparam int MODE_ANY    = 5;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST  = 3;

  localparam int DONE_SETTLE  = 1;
  localparam int DONE_GAP     = 2;
  localparam int DONE_NO_GAP  = 4;
  localparam int DONE_MINIMUM = 8;
  localparam int DONE_MAXIMUM = 16;

  localparam int RESET_CORE = 0;
  localparam int RESET_LANE = 1;
  localparam int RESET_REG  = 2;

  localparam int RECORD_WORDS   = 6;
  localparam int SCRIPT_DEPTH   = 8192 * RECORD_WORDS;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int SEARCH_LENGTH  = 64;
  localparam int ERROR_LIMIT    = 12;
  localparam int REPORT_LIMIT   = 4;
  localparam int ACCESS_LIMIT   = 400;

  // =========================================================================
  // Pins
  // =========================================================================

  logic        core_clk   = 1'b0;
  logic        reg_clk;
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        reg_rst_n  = 1'b0;
  logic        epoch      = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_out;

  logic [3:0]  lane_clk   = '0;
  logic [3:0]  lane_data [4];
  logic [7:0]  beam_i [4];
  logic [7:0]  beam_q [4];
  logic [3:0]  beam_valid;
  logic [3:0]  beam_ready = '0;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Verdict
  // =========================================================================

  int errors = 0;
  int checks = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("checks passed: %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d, checks: %0d", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR %.1f ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic pass(input string text);
    checks++;
    $display("check %.1f ns: %s ok", $realtime, text);
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  real core_period = 8.51;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The register master keeps its own clock, and the reg_clk pin follows it
  // unless a test stops the pin.
  logic register_clock    = 1'b0;
  logic register_clock_on = 1'b1;

  assign reg_clk = register_clock & register_clock_on;

  initial begin
    #3.0;
    forever #20.0 register_clock = ~register_clock;
  end

  // =========================================================================
  // Lane stimulus
  // =========================================================================

  localparam real LANE_HIGH   [4] = '{9.0, 9.0, 11.0, 11.0};
  localparam real LANE_PHASE  [4] = '{0.0, 5.3, 11.1, 16.7};
  localparam real LANE_WINDOW = 3.5;

  localparam logic [31:0] SOURCE_OFFSET [4] = '{32'd0, 32'd37, 32'd112, 32'd5};
  localparam logic [31:0] NOISE_KEY     [4] = '{32'h68E31DA4, 32'hB5297A4D, 32'h1B56C4E9, 32'h7FEB352D};

  logic [31:0] lane_index  [4];
  logic [31:0] lane_target [4];
  logic [3:0]  lane_paused = '0;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [3:0] nibble(input logic [3:0] source, input logic [1:0] noise);
    int value;
    value = int'($signed(source)) + int'($signed(noise));
    if (value > 7)
      value = 7;
    if (value < -8)
      value = -8;
    return value[3:0];
  endfunction

  // Each lane carries one source common to all antennas, offset by a few
  // samples per antenna, plus noise of its own.
  function automatic logic [7:0] lane_sample(input int antenna, input logic [31:0] count);
    logic [31:0] source;
    logic [31:0] noise;
    source = mix(count - SOURCE_OFFSET[antenna]);
    noise  = mix(count ^ NOISE_KEY[antenna]);
    return {nibble(source[3:0], noise[1:0]), nibble(source[7:4], noise[3:2])};
  endfunction

  // Data change at the middle of each half period, so every nibble is valid
  // exactly from 3.5 ns before to 3.5 ns after its edge and the bitwise
  // inverse is driven outside that window. A lane pauses with its clock high
  // after the rising edge that carries sample lane_target.
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      logic [7:0] sample;
      lane_index[lane]  = '0;
      lane_target[lane] = '0;
      lane_data[lane]   = '0;
      #(LANE_PHASE[lane]);
      forever begin
        sample = lane_sample(lane, lane_index[lane]);
        lane_data[lane] = sample[7:4];
        #(LANE_WINDOW);
        lane_clk[lane] = 1'b1;
        #(LANE_WINDOW);
        lane_data[lane] = ~sample[7:4];
        if (lane_index[lane] == lane_target[lane]) begin
          lane_paused[lane] = 1'b1;
          wait (lane_index[lane] != lane_target[lane]);
          lane_paused[lane] = 1'b0;
          sample = lane_sample(lane, lane_index[lane]);
        end
        #(LANE_HIGH[lane] - 2.0 * LANE_WINDOW);
        lane_data[lane] = sample[3:0];
        #(LANE_WINDOW);
        lane_clk[lane] = 1'b0;
        #(LANE_WINDOW);
        lane_data[lane] = ~sample[3:0];
        #(20.0 - LANE_HIGH[lane] - 2.0 * LANE_WINDOW);
        lane_index[lane] = lane_index[lane] + 1;
      end
    end
  end

  // =========================================================================
  // Beam ready patterns
  // =========================================================================

  int          ready_mode    [4];
  int          ready_percent [4];
  int          ready_run     [4];
  logic [31:0] random_state  = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  initial begin
    int seed;
    for (int engine = 0; engine < 4; engine++) begin
      ready_mode[engine]    = READY_LOW;
      ready_percent[engine] = 100;
      ready_run[engine]     = 0;
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = mix(seed) | 32'h1;
  end

  always @(posedge core_clk) begin
    #1.0;
    for (int engine = 0; engine < 4; engine++) begin
      case (ready_mode[engine])
        READY_LOW:
          beam_ready[engine] = 1'b0;
        READY_HIGH:
          beam_ready[engine] = 1'b1;
        READY_RANDOM:
          beam_ready[engine] = (next_random() % 100) < ready_percent[engine];
        default: begin
          if (ready_run[engine] == 0) begin
            beam_ready[engine] = (next_random() % 100) < ready_percent[engine];
            ready_run[engine]  = 1 + int'(next_random() % 48);
          end
          ready_run[engine]--;
        end
      endcase
    end
  end

  // =========================================================================
  // Beam monitors
  // =========================================================================

  logic [15:0] expected [EXPECTED_DEPTH];

  int          monitor_mode     [4];
  int          section_offset   [4];
  int          section_count    [4];
  logic [31:0] section_n0       [4];
  int          position         [4];
  int          mismatches       [4];
  int          gaps             [4];
  int          skipped          [4];
  int          search_fill      [4];
  logic [15:0] search_window    [4][SEARCH_LENGTH];
  logic [3:0]  offered          = '0;
  logic [15:0] offered_sample   [4];
  int          core_reset_edges = 0;

  int          measure_count    [4];
  int          measure_skip     = 0;
  int          measure_window   = 0;
  logic [3:0]  measure_mask     = '0;
  realtime     measure_start    [4];
  realtime     measure_end      [4];

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      monitor_mode[engine]   = MODE_OFF;
      section_offset[engine] = 0;
      section_count[engine]  = 0;
      section_n0[engine]     = '0;
      position[engine]       = 0;
      mismatches[engine]     = 0;
      gaps[engine]           = 0;
      skipped[engine]        = 0;
      search_fill[engine]    = 0;
      measure_count[engine]  = 0;
      measure_start[engine]  = 0.0;
      measure_end[engine]    = 0.0;
    end
  end

  function automatic string sample_text(input logic [15:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[15:8]), $signed(sample[7:0]));
  endfunction

  task automatic report_mismatch(input int engine, input logic [15:0] sample);
    mismatches[engine]++;
    if (mismatches[engine] <= REPORT_LIMIT)
      fail($sformatf("beam %0d sample %0d (n = 0x%08h) is %s, expected %s", engine, position[engine],
                     section_n0[engine] + position[engine], sample_text(sample),
                     sample_text(expected[section_offset[engine] + position[engine]])));
    else if (++errors >= ERROR_LIMIT)
      fail("too many mismatches");
  endtask

  // Find the 64 samples just gathered in the rest of the section, for a run
  // in which the engine discarded samples it could not deliver.
  task automatic resynchronize(input int engine);
    int found;
    found = -1;
    for (int start = position[engine]; start + SEARCH_LENGTH <= section_count[engine] && found < 0; start++) begin
      bit same;
      same = 1'b1;
      for (int index = 0; index < SEARCH_LENGTH && same; index++)
        same = expected[section_offset[engine] + start + index] == search_window[engine][index];
      if (same)
        found = start;
    end
    if (found < 0) begin
      fail($sformatf("beam %0d: no match for the samples after sample %0d", engine, position[engine]));
      monitor_mode[engine] = MODE_ANY;
    end else begin
      gaps[engine]++;
      skipped[engine] += found - position[engine];
      $display("beam %0d resumes at n = 0x%08h after %0d samples were discarded", engine,
               section_n0[engine] + found, found - position[engine]);
      position[engine] = found + SEARCH_LENGTH;
    end
    search_fill[engine] = 0;
  endtask

  task automatic take_sample(input int engine, input logic [15:0] sample);
    case (monitor_mode[engine])
      MODE_EXACT, MODE_PREFIX: begin
        if (position[engine] >= section_count[engine])
          fail($sformatf("beam %0d: sample %s beyond the %0d expected", engine, sample_text(sample), section_count[engine]));
        else if (sample != expected[section_offset[engine] + position[engine]])
          report_mismatch(engine, sample);
        position[engine]++;
      end
      MODE_RESYNC: begin
        if (search_fill[engine] > 0) begin
          search_window[engine][search_fill[engine]] = sample;
          search_fill[engine]++;
          if (search_fill[engine] == SEARCH_LENGTH)
            resynchronize(engine);
        end else if (position[engine] >= section_count[engine]) begin
          fail($sformatf("beam %0d: sample %s beyond the %0d expected", engine, sample_text(sample), section_count[engine]));
        end else if (sample == expected[section_offset[engine] + position[engine]]) begin
          position[engine]++;
        end else begin
          search_window[engine][0] = sample;
          search_fill[engine] = 1;
        end
      end
      default:
        position[engine]++;
    endcase
    if (measure_mask[engine]) begin
      measure_count[engine]++;
      if (measure_count[engine] == measure_skip)
        measure_start[engine] = $realtime;
      if (measure_count[engine] == measure_skip + measure_window)
        measure_end[engine] = $realtime;
    end
  endtask

  // The core reset reaches the beam FIFOs through the synchronizer and a
  // distribution register, so the beam ports are neither judged nor taken
  // before the third core_clk edge after core_rst_n falls. The run starts
  // with core_rst_n low, which counts as a fall at time 0.
  always @(negedge core_rst_n)
    core_reset_edges = 0;

  always @(posedge core_clk)
    if (core_reset_edges < 3)
      core_reset_edges++;

  // Outputs are sampled at the falling edge, half a cycle away from both the
  // design's updates and the bench's drives.
  always @(negedge core_clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      logic [15:0] sample;
      bit          judged;
      sample = {beam_i[engine], beam_q[engine]};
      judged = core_reset_edges >= 3;
      if (judged && monitor_mode[engine] == MODE_FORBID && beam_valid[engine] === 1'b1)
        fail($sformatf("beam %0d valid while its engine must be stopped", engine));
      if (judged && offered[engine] && monitor_mode[engine] >= MODE_EXACT && core_rst_n
          && (beam_valid[engine] !== 1'b1 || sample !== offered_sample[engine]))
        fail($sformatf("beam %0d withdrew or changed the sample %s before it was taken", engine,
                       sample_text(offered_sample[engine])));
      if (judged && monitor_mode[engine] >= MODE_EXACT && beam_valid[engine] === 1'b1 && beam_ready[engine])
        take_sample(engine, sample);
      offered[engine] = judged && monitor_mode[engine] >= MODE_EXACT && core_rst_n && beam_valid[engine] === 1'b1
                        && !beam_ready[engine];
      offered_sample[engine] = sample;
    end
  end

  // =========================================================================
  // Register port
  // =========================================================================

  logic reg_checks = 1'b0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  int   reg_reset_edges = 0;

  // reg_ack may rise only on a request that the port saw at its last edge,
  // and is low while the front end is held in reset (from the second edge,
  // as that reset is synchronous).
  always @(negedge register_clock) begin
    if (!reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_checks) begin
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        fail("reg_ack rose without a request");
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack high during a register reset");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req;
  end

  function automatic string register_name(input logic [11:0] address);
    logic [1:0] engine;
    logic [8:0] offset;
    if (address >= 12'h800) begin
      engine = 2'((address - 12'h800) >> 9);
      offset = address[8:0];
      if (offset < 9'h100)
        return $sformatf("engine%0d.TABLE[0x%02h]", engine, offset[7:0]);
      case (offset)
        9'h100: return $sformatf("engine%0d.CONTROL", engine);
        9'h101: return $sformatf("engine%0d.ESTIMATOR", engine);
        9'h102: return $sformatf("engine%0d.ARM", engine);
        9'h103: return $sformatf("engine%0d.ARM_CLEAR", engine);
        9'h104: return $sformatf("engine%0d.STATUS", engine);
        9'h105: return $sformatf("engine%0d.ACTIVE", engine);
        9'h106: return $sformatf("engine%0d.SAMPLE_INDEX", engine);
        9'h107: return $sformatf("engine%0d.START_TIME", engine);
        9'h108, 9'h109, 9'h10A, 9'h10B: return $sformatf("engine%0d.TRIM_%0d", engine, offset - 9'h108);
        9'h10C, 9'h10D, 9'h10E, 9'h10F: return $sformatf("engine%0d.ORIGIN_%0d", engine, offset - 9'h10C);
        9'h110, 9'h111, 9'h112, 9'h113: return $sformatf("engine%0d.ADMIT_%0d", engine, offset - 9'h110);
        default: return $sformatf("engine%0d.0x%03h", engine, offset);
      endcase
    end
    case (address)
      12'h000: return "ID";
      12'h001: return "ANTENNA_ENABLE";
      12'h002: return "ANTENNA_VALID";
      12'h003: return "TIMEOUT";
      12'h004: return "STATUS";
      12'h005: return "COUNT_LOAD";
      12'h008, 12'h009, 12'h00A, 12'h00B: return $sformatf("SAMPLE_COUNT_%0d", address - 12'h008);
      12'h00C, 12'h00D, 12'h00E, 12'h00F: return $sformatf("EPOCH_COUNT_%0d", address - 12'h00C);
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // An access at once starts in the reg_clk cycle that is already running,
  // which after a reset release is the first cycle out of reset.
  task automatic reg_request(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input bit at_once = 1'b0);
    if (!at_once) begin
      @(posedge register_clock);
      #1.0;
    end
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic reg_complete(output logic [31:0] data, output bit done);
    int cycles;
    cycles = 0;
    done   = 1'b0;
    data   = '0;
    while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(negedge register_clock);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s", register_name(reg_addr)));
      reg_req = 1'b0;
      return;
    end
    data = reg_rdata;
    @(posedge register_clock);
    #1.0;
    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT) begin
      @(negedge register_clock);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after %s", register_name(reg_addr)));
    else
      done = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    reg_request(1'b0, address, '0);
    reg_complete(data, done);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          done;
    reg_read(address, data, done);
    if (!done)
      return;
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s is 0x%08h, expected 0x%08h (mask 0x%08h)", register_name(address), data, value, mask));
    else
      pass($sformatf("%s = 0x%08h", register_name(address), data & mask));
  endtask

  // =========================================================================
  // Script
  // =========================================================================

  logic [31:0] script [SCRIPT_DEPTH];
  string       test_name;
  realtime     deadline = 5.0e6;

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic pulse_epoch(input int cycles);
    @(posedge core_clk);
    #1.0;
    epoch = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1.0;
    epoch = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic run_lanes(input logic [3:0] mask, input logic [31:0] target [4]);
    for (int antenna = 0; antenna < 4; antenna++)
      if (mask[antenna] && target[antenna] != lane_index[antenna]) begin
        lane_target[antenna] = target[antenna];
        lane_paused[antenna] = 1'b0;
      end
  endtask

  task automatic hold_lanes(input logic [3:0] mask, input real drain, input real limit);
    realtime start;
    start = $realtime;
    while ((lane_paused & mask) != mask && $realtime - start < limit)
      #10.0;
    if ((lane_paused & mask) != mask)
      fail($sformatf("lanes %b did not reach their targets", mask & ~lane_paused));
    #(drain);
  endtask

  task automatic rebase_lane(input int antenna, input logic [31:0] low, input logic [31:0] high);
    logic [31:0] count;
    bit          done;
    if (!lane_paused[antenna])
      fail($sformatf("lane %0d rebased while running", antenna));
    reg_read(12'h008 + 12'(antenna), count, done);
    if (!done)
      return;
    if (count - low > high - low)
      fail($sformatf("SAMPLE_COUNT_%0d is 0x%08h, outside 0x%08h to 0x%08h", antenna, count, low, high));
    else
      pass($sformatf("SAMPLE_COUNT_%0d = 0x%08h in range", antenna, count));
    lane_target[antenna] = count;
    lane_index[antenna]  = count;
  endtask

  // The lanes run at one rate through identical FIFOs, so their counts can
  // differ only by the few samples of their clock phases.
  task automatic check_agree(input logic [31:0] spread);
    logic [31:0] count [4];
    logic [31:0] lowest;
    logic [31:0] highest;
    bit          done;
    for (int antenna = 0; antenna < 4; antenna++) begin
      reg_read(12'h008 + 12'(antenna), count[antenna], done);
      if (!done)
        return;
    end
    lowest  = count[0];
    highest = count[0];
    for (int antenna = 1; antenna < 4; antenna++) begin
      if (count[antenna] - count[0] < 32'h8000_0000 && count[antenna] - count[0] > highest - count[0])
        highest = count[antenna];
      if (count[0] - count[antenna] < 32'h8000_0000 && count[0] - count[antenna] > count[0] - lowest)
        lowest = count[antenna];
    end
    if (highest - lowest > spread)
      fail($sformatf("SAMPLE_COUNT_0 to _3 (0x%08h 0x%08h 0x%08h 0x%08h) differ by more than %0d", count[0], count[1],
                     count[2], count[3], spread));
    else
      pass($sformatf("SAMPLE_COUNT_0 to _3 agree within %0d", spread));
  endtask

  // A paused lane holds its clock pin still, so its count moves only while
  // test_mode gives the lane side core_clk.
  task automatic check_moving(input logic [3:0] mask, input real interval, input bit moving);
    logic [31:0] first_count  [4];
    logic [31:0] second_count [4];
    bit          done;
    for (int antenna = 0; antenna < 4; antenna++)
      if (mask[antenna]) begin
        reg_read(12'h008 + 12'(antenna), first_count[antenna], done);
        if (!done)
          return;
      end
    #(interval);
    for (int antenna = 0; antenna < 4; antenna++)
      if (mask[antenna]) begin
        reg_read(12'h008 + 12'(antenna), second_count[antenna], done);
        if (!done)
          return;
        if ((second_count[antenna] != first_count[antenna]) != moving)
          fail($sformatf("SAMPLE_COUNT_%0d went from 0x%08h to 0x%08h, expected it %s", antenna, first_count[antenna],
                         second_count[antenna], moving ? "to move" : "to stay"));
        else if (moving)
          pass($sformatf("SAMPLE_COUNT_%0d moved to 0x%08h", antenna, second_count[antenna]));
        else
          pass($sformatf("SAMPLE_COUNT_%0d stayed at 0x%08h", antenna, second_count[antenna]));
      end
  endtask

  task automatic set_reset(input int which, input logic level);
    case (which)
      RESET_CORE:
        core_rst_n = level;
      RESET_LANE:
        lane_rst_n = level;
      default: begin
        // The register master is reset with its port, so it drops its
        // request, and it is released on a reg_clk edge to start the next
        // access in the first cycle after.
        if (!level) begin
          reg_rst_n = 1'b0;
          reg_req   = 1'b0;
        end else begin
          @(posedge register_clock);
          #1.0;
          reg_rst_n = 1'b1;
        end
      end
    endcase
  endtask

  task automatic await_position(input int engine, input int target, input int flags, input real limit);
    realtime start;
    int      reached;
    start = $realtime;
    if ((flags & DONE_MINIMUM) != 0) begin
      if (position[engine] < target)
        fail($sformatf("beam %0d delivered %0d samples before it stopped, expected at least %0d", engine,
                       position[engine], target));
      else
        pass($sformatf("beam %0d delivered %0d samples, at least %0d", engine, position[engine], target));
      return;
    end
    if ((flags & DONE_MAXIMUM) != 0) begin
      if (position[engine] > target)
        fail($sformatf("beam %0d delivered %0d samples before it stopped, expected at most %0d", engine,
                       position[engine], target));
      else
        pass($sformatf("beam %0d delivered %0d samples, at most %0d", engine, position[engine], target));
      return;
    end
    while (position[engine] < target && $realtime - start < limit)
      #20.0;
    if (position[engine] < target) begin
      fail($sformatf("beam %0d stalled at sample %0d of %0d", engine, position[engine], target));
      return;
    end
    if ((flags & DONE_SETTLE) != 0) begin
      reached = position[engine];
      #300.0;
      if (position[engine] != target || reached != target) begin
        fail($sformatf("beam %0d ran on to sample %0d, expected to stop at %0d", engine, position[engine], target));
        return;
      end
    end
    if ((flags & DONE_GAP) != 0 && gaps[engine] == 0)
      fail($sformatf("beam %0d discarded no sample", engine));
    if ((flags & DONE_NO_GAP) != 0 && gaps[engine] != 0)
      fail($sformatf("beam %0d discarded %0d samples", engine, skipped[engine]));
    if (mismatches[engine] == 0)
      pass($sformatf("beam %0d samples 0 to %0d of n = 0x%08h on (%0d discarded)", engine, target - 1,
                     section_n0[engine], skipped[engine]));
  endtask

  task automatic print_figure();
    real lowest;
    lowest = 1.0e9;
    for (int engine = 0; engine < 4; engine++) begin
      if (measure_mask[engine]) begin
        real rate;
        if (measure_end[engine] <= measure_start[engine]) begin
          fail($sformatf("beam %0d gave fewer than %0d samples for the rate", engine, measure_skip + measure_window));
          rate = 0.0;
        end else begin
          rate = 1000.0 * real'(measure_window) / (measure_end[engine] - measure_start[engine]);
        end
        $display("beam %0d backlog rate %.2f MS/s", engine, rate);
        if (rate < lowest)
          lowest = rate;
      end
    end
    $display("FIGURE beam_msps %.2f", lowest);
  endtask

  task automatic execute(input int record);
    logic [31:0] word [RECORD_WORDS];
    logic [31:0] targets [4];
    logic [31:0] data;
    bit          done;
    for (int index = 0; index < RECORD_WORDS; index++)
      word[index] = script[record * RECORD_WORDS + index];
    case (word[0])
      OP_WRITE: begin
        reg_request(1'b1, word[1][11:0], word[2]);
        reg_complete(data, done);
      end
      OP_READ:
        check_read(word[1][11:0], word[2], word[3]);
      OP_REQUEST:
        reg_request(word[1][0], word[2][11:0], word[3], word[4][0]);
      OP_COMPLETE: begin
        reg_complete(data, done);
        if (done && word[3] != 0) begin
          if ((data & word[2]) !== (word[1] & word[2]))
            fail($sformatf("%s is 0x%08h, expected 0x%08h", register_name(reg_addr), data, word[1]));
          else
            pass($sformatf("%s = 0x%08h", register_name(reg_addr), data & word[2]));
        end
      end
      OP_RUN: begin
        for (int antenna = 0; antenna < 4; antenna++)
          targets[antenna] = word[2 + antenna];
        run_lanes(word[1][3:0], targets);
      end
      OP_HOLD:
        hold_lanes(word[1][3:0], real'(word[2]), real'(word[3]));
      OP_REBASE:
        rebase_lane(int'(word[1]), word[2], word[3]);
      // An epoch behind a pending request is counted in core_clk edges from
      // the reg_clk edge that takes the request, so that it can meet the
      // cycle in which the access lands.
      OP_EPOCH: begin
        if (word[2] != 0) begin
          @(posedge register_clock);
          repeat (int'(word[2])) @(posedge core_clk);
        end
        pulse_epoch(word[1] == 0 ? 1 : int'(word[1]));
      end
      OP_WAIT:
        wait_ns(real'(word[1]));
      OP_RESET:
        set_reset(int'(word[1]), word[2][0]);
      OP_READY:
        for (int engine = 0; engine < 4; engine++)
          if (word[1][engine]) begin
            ready_mode[engine]    = int'(word[2]);
            ready_percent[engine] = int'(word[3]);
            ready_run[engine]     = 0;
          end
      OP_EXPECT: begin
        int engine;
        engine = int'(word[1]);
        section_offset[engine] = int'(word[2]);
        section_count[engine]  = int'(word[3]);
        section_n0[engine]     = word[5];
        position[engine]       = 0;
        mismatches[engine]     = 0;
        gaps[engine]           = 0;
        skipped[engine]        = 0;
        search_fill[engine]    = 0;
        monitor_mode[engine]   = int'(word[4]);
      end
      OP_MODE:
        monitor_mode[int'(word[1])] = int'(word[2]);
      OP_DONE:
        await_position(int'(word[1]), int'(word[2]), int'(word[3]), real'(word[4]));
      OP_MEASURE: begin
        measure_mask   = word[1][3:0];
        measure_skip   = int'(word[2]);
        measure_window = int'(word[3]);
        for (int engine = 0; engine < 4; engine++)
          measure_count[engine] = 0;
      end
      OP_FIGURE:
        print_figure();
      OP_WATCHDOG:
        deadline = $realtime + real'(word[1]);
      OP_AGREE:
        check_agree(word[1]);
      OP_PHASE: begin
        $display("phase %0d at %.1f ns", word[1], $realtime);
        if (word[2] != 0)
          reg_checks = 1'b1;
      end
      // The reg_clk pin is started before test mode ends and stopped after it
      // begins, both while it is low, so the register port sees no short
      // pulse and runs only on its clock mux meanwhile.
      OP_TEST: begin
        if (!word[3][0] && !register_clock_on) begin
          @(negedge register_clock);
          #1.0;
          register_clock_on = 1'b1;
        end
        @(posedge core_clk);
        #1.0;
        test_mode = word[1][0];
        scan_en   = word[2][0];
        if (word[3][0] && register_clock_on) begin
          @(negedge register_clock);
          #1.0;
          register_clock_on = 1'b0;
        end
      end
      OP_MOVING:
        check_moving(word[1][3:0], real'(word[2]), word[3][0]);
      // core_rst_n falls 1 ns after a rising edge of core_clk and rises
      // again before the next one, so no edge samples the pin low. A pulse at
      // once keeps its place against the lane clocks instead.
      OP_PULSE: begin
        if (word[2] == 0) begin
          @(posedge core_clk);
          #1.0;
        end
        core_rst_n = 1'b0;
        #(real'(word[1]));
        core_rst_n = 1'b1;
      end
      default:
        fail($sformatf("unknown script operation 0x%02h at record %0d", word[0], record));
    endcase
  endtask

  initial begin
    string script_file;
    string expected_file;
    for (int index = 0; index < SCRIPT_DEPTH; index++)
      script[index] = '0;
    for (int index = 0; index < EXPECTED_DEPTH; index++)
      expected[index] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      errors++;
      finish_run();
    end
    script_file   = {"tests/cases/", test_name, "_script.hex"};
    expected_file = {"tests/cases/", test_name, "_expected.hex"};
    $readmemh(script_file, script);
    $readmemh(expected_file, expected);
    if (script[0] == 32'h0) begin
      fail($sformatf("%s is missing or empty", script_file));
      finish_run();
    end
    $display("test %s, core_clk period %.3f ns", test_name, core_period);

    for (int record = 0; record < SCRIPT_DEPTH / RECORD_WORDS; record++) begin
      if (script[record * RECORD_WORDS] == OP_END)
        break;
      execute(record);
    end
    finish_run();
  end

  initial begin
    #1.0;
    while ($realtime < deadline)
      #1000.0;
    fail($sformatf("watchdog expired at %.1f ns", $realtime));
    finish_run();
  end

endmodule
