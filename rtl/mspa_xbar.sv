// ===========================================================================
// mspa_xbar.sv -- slot schedule and buffer crossbar
// ===========================================================================

module mspa_xbar
  import mspa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // Engines
  output logic         slot_open,
  output logic [7:0]   slot_antenna,
  input  logic [3:0]   req_valid,
  input  logic [7:0]   req_antenna,
  input  logic [39:0]  req_word,
  output logic [3:0]   rsp_valid,
  output logic [7:0]   rsp_antenna,
  output logic [39:0]  rsp_word,
  output logic [255:0] rsp_data,

  // Delay buffers
  output logic         write_slot,
  output logic [3:0]   access_read,
  output logic [39:0]  access_word,
  input  logic [3:0]   read_valid,
  input  logic [39:0]  read_word,
  input  logic [255:0] read_data
);

  logic [2:0]   announce_slot;
  logic [2:0]   announce_next;
  logic [2:0]   steer_slot;
  logic [1:0]   return_offset;
  logic [7:0]   steer_engine;
  logic [7:0]   return_antenna;
  logic [15:0]  return_select;
  logic [15:0]  return_select_next;
  logic [39:0]  return_word;
  logic [255:0] return_data;

  // Antenna offset of the slot that returns while announce_slot is announced.
  // The write slot returns nothing, and its offset of 0 is never used.
  function automatic logic [1:0] offset_of(input logic [2:0] slot);
    case (slot)
      3'd0:    return 2'd0;
      3'd1:    return 2'd0;
      3'd2:    return 2'd1;
      3'd3:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Slot counter
  // -------------------------------------------------------------------------

  // announce_slot is the slot of the SRAM access four cycles ahead. The same
  // access is steered one cycle ahead of it and returned two cycles after it.
  assign announce_next = (announce_slot == 3'(WRITE_SLOT)) ? 3'd0 : announce_slot + 3'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      announce_slot <= '0;
    end else begin
      announce_slot <= announce_next;
    end
  end

  always_comb begin
    case (announce_slot)
      3'd0:    steer_slot = 3'd2;
      3'd1:    steer_slot = 3'd3;
      3'd2:    steer_slot = 3'd4;
      3'd3:    steer_slot = 3'd0;
      default: steer_slot = 3'd1;
    endcase
  end

  assign return_offset = offset_of(announce_slot);

  assign write_slot = (steer_slot == 3'(WRITE_SLOT));

  // -------------------------------------------------------------------------
  // Announcement
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else begin
      slot_open <= (announce_slot != 3'(WRITE_SLOT));
    end
  end

  // Engine e is served by antenna (e + slot) mod 4 in a read slot
  always_ff @(posedge core_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      slot_antenna[2*engine +: 2] <= 2'(engine) + announce_slot[1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Request steering
  // -------------------------------------------------------------------------

  // A request for any other antenna than the announced one finds no buffer
  // here and is dropped.
  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      steer_engine[2*antenna +: 2] = 2'(antenna) - steer_slot[1:0];
    end
  end

  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      access_read[antenna]          = !write_slot
                                      && req_valid[steer_engine[2*antenna +: 2]]
                                      && (req_antenna[2*steer_engine[2*antenna +: 2] +: 2] == 2'(antenna));
      access_word[10*antenna +: 10] = req_word[10*steer_engine[2*antenna +: 2] +: 10];
    end
  end

  // -------------------------------------------------------------------------
  // Response registers
  // -------------------------------------------------------------------------

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      return_antenna[2*engine +: 2] = 2'(engine) + return_offset;
    end
  end

  // The word and data muxes take a one-hot select from a register, loaded a
  // cycle ahead from the next slot, because the read data come from all four
  // SRAM channels and leave no time for the slot decode. Bit 4e+a selects
  // antenna a for engine e.
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        return_select_next[4*engine + antenna] = (2'(engine) + offset_of(announce_next) == 2'(antenna));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_select <= 16'b1000_0100_0010_0001;
    end else begin
      return_select <= return_select_next;
    end
  end

  always_comb begin
    return_word = '0;
    return_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        if (return_select[4*engine + antenna]) begin
          return_word[10*engine +: 10] |= read_word[10*antenna +: 10];
          return_data[64*engine +: 64] |= read_data[64*antenna +: 64];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        rsp_valid[engine] <= read_valid[return_antenna[2*engine +: 2]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_antenna <= return_antenna;
    rsp_word    <= return_word;
    rsp_data    <= return_data;
  end

endmodule
