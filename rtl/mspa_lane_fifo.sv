// ===========================================================================
// mspa_lane_fifo.sv -- 8-entry lane FIFO, Gray pointers
// ===========================================================================

module mspa_lane_fifo (
  input  logic       lane_clock,
  input  logic       lane_reset_n,
  input  logic       write_enable,
  input  logic [7:0] write_data,
  output logic       full,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       lane_rst_sync_n,
  output logic       ready,
  output logic       read_valid,
  output logic [7:0] read_data
);

  logic [7:0] entry [8];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_binary_next;
  logic       lane_up_seen;
  logic       lane_reset_seen;
  logic       empty;
  logic       read;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // -------------------------------------------------------------------------
  // Lane side
  // -------------------------------------------------------------------------

  always_ff @(posedge lane_clock) begin
    if (write_enable) begin
      entry[write_binary[2:0]] <= write_data;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (!lane_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= binary_to_gray(write_binary + 4'd1);
    end
  end

  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

  // -------------------------------------------------------------------------
  // Crossings
  // -------------------------------------------------------------------------

  mspa_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Cleared while the lane side is in reset, like the write pointer. After a
  // short reset pulse an old read pointer would otherwise meet the cleared
  // write pointer and could read as a full FIFO.
  mspa_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (lane_clock),
    .d   (read_gray & {4{lane_reset_n}}),
    .q   (read_gray_seen)
  );

  mspa_sync #(
    .WIDTH (1)
  ) u_lane_up_sync (
    .clk (core_clk),
    .d   (lane_reset_n),
    .q   (lane_up_seen)
  );

  // -------------------------------------------------------------------------
  // Core side state
  // -------------------------------------------------------------------------

  // The write pointer returns to 0 on a lane clock edge some time after a
  // reset pin falls. The core side becomes ready only after it has seen the
  // lane side in reset and out again, and never pairs its read pointer with a
  // write pointer from before the reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready           <= 1'b0;
      lane_reset_seen <= 1'b0;
    end else if (!lane_up_seen) begin
      ready           <= 1'b0;
      lane_reset_seen <= 1'b1;
    end else if (!lane_rst_sync_n) begin
      ready           <= 1'b0;
    end else if (lane_reset_seen) begin
      ready           <= 1'b1;
      lane_reset_seen <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Core side read
  // -------------------------------------------------------------------------

  assign empty            = (read_gray == write_gray_seen);
  assign read             = ready && lane_rst_sync_n && !empty;
  assign read_binary_next = read_binary + 4'd1;

  // Follow the write pointer while not ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!ready) begin
      read_binary <= gray_to_binary(write_gray_seen);
      read_gray   <= write_gray_seen;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray   <= binary_to_gray(read_binary_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      read_data <= entry[read_binary[2:0]];
    end
  end

endmodule
