// ===========================================================================
// mspa_regport.sv -- register port, top registers, engine bus
// ===========================================================================

module mspa_regport
  import mspa_pkg::*;
(
  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Core domain
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic         test_mode,

  // Top registers
  output logic [3:0]   antenna_enable,
  output logic [15:0]  timeout,
  output logic         count_load,
  output logic [28:0]  load_word,
  input  logic [3:0]   antenna_valid,
  input  logic [127:0] sample_count,
  input  logic [127:0] epoch_count,
  input  logic [3:0]   lane_overflow_toggle,
  input  logic [3:0]   lane_ready,
  input  logic [3:0]   beam_overflow,

  // Engine configuration
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [8:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [31:0]  cfg_rdata
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_ANTENNA_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_ANTENNA_VALID  = 12'h002;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h003;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_COUNT_LOAD     = 12'h005;
  localparam logic [9:0]  ADDR_SAMPLE_COUNT   = 10'h002;
  localparam logic [9:0]  ADDR_EPOCH_COUNT    = 10'h003;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP,
    ENGINE,
    DONE
  } access_state_t;

  // Register clock side
  logic        reg_clock;
  logic        reg_reset_n;
  logic        core_up;
  logic        settled;
  logic        request;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        busy_seen;
  logic        acknowledge_seen;
  logic        accept;
  logic        complete;

  // Core side
  logic          request_seen;
  logic          request_low_seen;
  logic          take;
  access_state_t state;
  logic          busy;
  logic          acknowledge;
  logic          access_we;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   access_rdata;
  logic          engine_access;
  logic [1:0]    engine_index;
  logic          top_write;
  logic [31:0]   top_rdata;
  logic          read_id;
  logic          read_antenna_enable;
  logic          read_antenna_valid;
  logic          read_timeout;
  logic          read_status;
  logic          read_sample_count;
  logic          read_epoch_count;
  logic [1:0]    read_index;
  logic [7:0]    status;
  logic [7:0]    status_set;
  logic [3:0]    overflow_seen;
  logic [3:0]    overflow_last;

  // -------------------------------------------------------------------------
  // Register clock front end
  // -------------------------------------------------------------------------

  mspa_clock_mux u_clock_mux (
    .clock      (reg_clk),
    .test_clock (core_clk),
    .test_mode  (test_mode),
    .clock_out  (reg_clock)
  );

  mspa_reset_sync u_reset_sync (
    .clk    (reg_clock),
    .arst_n (reg_rst_n),
    .rst_n  (reg_reset_n)
  );

  // The core reset clears the core side's acknowledge, but an acknowledge
  // from before the reset can still be in u_ack_sync. The front end therefore
  // takes the core reset through a reset synchronizer of its own, whose output
  // falls at once. While it is low the front end drops its request.
  mspa_reset_sync u_core_reset_sync (
    .clk    (reg_clock),
    .arst_n (core_rst_n),
    .rst_n  (core_up)
  );

  mspa_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (reg_clock),
    .d   (busy),
    .q   (busy_seen)
  );

  mspa_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (reg_clock),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Hold off for one cycle after either reset. Until then the synchronizers
  // can still hold busy and acknowledge samples from before it.
  assign accept   = reg_req && !request && !reg_ack && settled && !busy_seen && !acknowledge_seen;
  assign complete = request && acknowledge_seen && core_up;

  // An access that is not complete when the core reset arrives is taken
  // again. One already acknowledged keeps reg_ack until reg_req drops.
  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      settled <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      settled <= core_up;
      if (!core_up) begin
        request <= 1'b0;
      end else if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clock) begin
    if (accept) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clock) begin
    if (complete) begin
      reg_rdata <= access_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Core side handshake
  // -------------------------------------------------------------------------

  mspa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign engine_access = access_addr[11];
  assign engine_index  = access_addr[10:9];
  assign top_write     = (state == DECODE) && !engine_access && access_we;
  assign take          = (state == IDLE) && request_seen && request_low_seen;

  // After a core reset u_request_sync can still carry the request from before
  // it, which the front end drops on the same reset. The core side takes a
  // request only once it has seen the request low since its reset, so that
  // the access is carried out again only if reg_req is still high.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      cfg_req     <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
            busy  <= 1'b1;
          end
        end
        DECODE: begin
          if (engine_access) begin
            state   <= ENGINE;
            cfg_req <= 4'b0001 << engine_index;
          end else begin
            state <= TOP;
          end
        end
        TOP: begin
          state       <= DONE;
          acknowledge <= 1'b1;
        end
        ENGINE: begin
          if (cfg_ack[engine_index]) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        DONE: begin
          if (!request_seen) begin
            state       <= IDLE;
            busy        <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Address and data are held by the front end while request is high
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == TOP) begin
      access_rdata <= top_rdata;
    end else if (state == ENGINE && cfg_ack[engine_index]) begin
      access_rdata <= cfg_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Engine bus
  // -------------------------------------------------------------------------

  assign cfg_we    = access_we;
  assign cfg_addr  = access_addr[8:0];
  assign cfg_wdata = access_wdata;

  // -------------------------------------------------------------------------
  // Top registers
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      antenna_enable <= 4'hF;
      timeout        <= 16'h0400;
      count_load     <= 1'b0;
    end else begin
      count_load <= top_write && (access_addr == ADDR_COUNT_LOAD);
      if (top_write && access_addr == ADDR_ANTENNA_ENABLE) begin
        antenna_enable <= access_wdata[3:0];
      end
      if (top_write && access_addr == ADDR_TIMEOUT) begin
        timeout <= access_wdata[15:0];
      end
    end
  end

  assign load_word = access_wdata[31:3];

  // Lane overflows arrive as toggles. A toggle from a lane that is not ready
  // can come from its reset and is not flagged.
  mspa_sync #(
    .WIDTH (4)
  ) u_overflow_sync (
    .clk (core_clk),
    .d   (lane_overflow_toggle),
    .q   (overflow_seen)
  );

  always_ff @(posedge core_clk) begin
    overflow_last <= overflow_seen;
  end

  assign status_set = {beam_overflow, (overflow_seen ^ overflow_last) & lane_ready};

  // A new event wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (top_write && access_addr == ADDR_STATUS) begin
      status <= (status & ~access_wdata[7:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // The register is selected in DECODE and read in TOP. The counts come from
  // units spread over the die, so the address decode gets a cycle of its own.
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      read_id             <= (access_addr == ADDR_ID);
      read_antenna_enable <= (access_addr == ADDR_ANTENNA_ENABLE);
      read_antenna_valid  <= (access_addr == ADDR_ANTENNA_VALID);
      read_timeout        <= (access_addr == ADDR_TIMEOUT);
      read_status         <= (access_addr == ADDR_STATUS);
      read_sample_count   <= (access_addr[11:2] == ADDR_SAMPLE_COUNT);
      read_epoch_count    <= (access_addr[11:2] == ADDR_EPOCH_COUNT);
      read_index          <= access_addr[1:0];
    end
  end

  assign top_rdata = ({32{read_id}}             & BLOCK_ID)
                   | ({32{read_antenna_enable}} & {28'd0, antenna_enable})
                   | ({32{read_antenna_valid}}  & {28'd0, antenna_valid})
                   | ({32{read_timeout}}        & {16'd0, timeout})
                   | ({32{read_status}}         & {24'd0, status})
                   | ({32{read_sample_count}}   & sample_count[32*read_index +: 32])
                   | ({32{read_epoch_count}}    & epoch_count[32*read_index +: 32]);

endmodule
