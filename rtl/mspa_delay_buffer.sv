// ===========================================================================
// mspa_delay_buffer.sv -- one antenna's two SRAM banks
// ===========================================================================

module mspa_delay_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        access_read,
  input  logic [9:0]  access_word,
  input  logic        write_slot,
  input  logic        write_valid,
  input  logic [9:0]  write_word,
  input  logic [63:0] write_data,
  output logic        read_valid,
  output logic [9:0]  read_word,
  output logic [63:0] read_data
);

  logic [1:0]  bank_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic        sram_read;
  logic [9:0]  sram_word;
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  // -------------------------------------------------------------------------
  // SRAM pin registers
  // -------------------------------------------------------------------------

  // At most one word of an antenna is accessed in a cycle. Both banks share
  // the address register, and only the memory enable is per bank.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_enable  <= 2'b00;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
    end else if (write_slot) begin
      bank_enable  <= {write_valid && write_word[0], write_valid && !write_word[0]};
      write_enable <= write_valid;
      read_enable  <= 1'b0;
    end else begin
      bank_enable  <= {access_read && access_word[0], access_read && !access_word[0]};
      write_enable <= 1'b0;
      read_enable  <= access_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_slot) begin
      address <= write_word[9:1];
    end else begin
      address <= access_word[9:1];
    end
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  mspa_sram_512x64 u_bank0 (
    .clk          (core_clk),
    .enable       (bank_enable[0]),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank0_dout)
  );

  mspa_sram_512x64 u_bank1 (
    .clk          (core_clk),
    .enable       (bank_enable[1]),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank1_dout)
  );

  // Each macro output goes straight into its register, with no enable or mux
  // in front, because its clock to output is about 6.5 ns at the slow corner.
  always_ff @(posedge core_clk) begin
    bank0_data <= bank0_dout;
    bank1_data <= bank1_dout;
  end

  // -------------------------------------------------------------------------
  // Read tag
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sram_read  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_read  <= read_enable;
      read_valid <= sram_read;
    end
  end

  always_ff @(posedge core_clk) begin
    sram_word <= {address, bank_enable[1]};
    read_word <= sram_word;
  end

  assign read_data = read_word[0] ? bank1_data : bank0_data;

endmodule
