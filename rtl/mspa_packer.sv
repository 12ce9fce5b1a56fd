// ===========================================================================
// mspa_packer.sv -- sample count and word assembly
// ===========================================================================

module mspa_packer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [7:0]  sample,
  input  logic        count_load,
  input  logic [28:0] load_word,
  input  logic        write_slot,
  output logic [31:0] sample_count,
  output logic [28:0] word_count,
  output logic        word_written,
  output logic        pending_valid,
  output logic [9:0]  pending_word,
  output logic [63:0] pending_data
);

  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;
  logic [15:0] low_next;
  logic [15:0] high_next;
  logic [2:0]  byte_index;
  logic        word_done;
  logic        write_taken;
  logic [55:0] assembly;
  logic [28:0] pending_count;

  assign sample_count = {count_high, count_low};
  assign byte_index   = count_low[2:0];
  assign word_done    = sample_valid && (byte_index == 3'd7);
  assign write_taken  = write_slot && pending_valid;

  // -------------------------------------------------------------------------
  // Sample count
  // -------------------------------------------------------------------------

  // The count is split at bit 16 to keep the carry chains short. low_full is
  // set one sample before the lower half wraps and carries into the upper half.
  assign low_next  = count_low + 16'd1;
  assign high_next = count_high + {15'd0, low_full};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_low  <= '0;
      count_high <= '0;
      low_full   <= 1'b0;
    end else if (count_load) begin
      count_low  <= {load_word[12:0], 3'b000};
      count_high <= load_word[28:13];
      low_full   <= 1'b0;
    end else if (sample_valid) begin
      count_low  <= low_next;
      count_high <= high_next;
      low_full   <= (count_low == 16'hFFFE);
    end
  end

  // -------------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (sample_valid && byte_index == 3'(i)) begin
        assembly[8*i +: 8] <= sample;
      end
    end
  end

  // The pending word is also the write data at both SRAM banks' pins.
  always_ff @(posedge core_clk) begin
    if (word_done) begin
      pending_data  <= {sample, assembly};
      pending_word  <= count_low[12:3];
      pending_count <= {high_next, low_next[15:3]};
    end
  end

  // -------------------------------------------------------------------------
  // Write slot and word count
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      word_written  <= 1'b0;
    end else if (count_load) begin
      pending_valid <= 1'b0;
      word_written  <= 1'b0;
    end else begin
      word_written <= write_taken;
      if (word_done) begin
        pending_valid <= 1'b1;
      end else if (write_taken) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (count_load) begin
      word_count <= load_word;
    end else if (word_written) begin
      word_count <= pending_count;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // The check waits for a key that only reset loads, because gate-level runs
  // start from random and all-ones states. A one-bit flag would read as set
  // in half of the random starts.
  localparam logic [15:0] CHECK_KEY = 16'hC35A;

  logic [15:0] check_key;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  // A word takes eight samples and the write slot recurs every five cycles.
  // A finished word therefore never finds the previous one still pending.
  always_ff @(posedge core_clk) begin
    if (rst_n && (check_key == CHECK_KEY)) begin
      assert (!(word_done && pending_valid));
    end
  end

endmodule
