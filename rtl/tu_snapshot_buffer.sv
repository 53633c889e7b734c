// Snapshot buffer

module tu_snapshot_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start_update,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [71:0] write_data,
  input  logic        window_read,
  input  logic [6:0]  window_row,
  input  logic        preload_read,
  input  logic [6:0]  preload_row,
  output logic [71:0] window_data,
  output logic [71:0] preload_data
);

  logic        fill_bank;
  logic        read_bank;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [6:0]  bank_address [2];
  logic [71:0] bank_data [2];

  // Alternate the banks at every update slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (start_update)
        fill_bank <= !fill_bank;
      read_bank <= fill_bank;
    end
  end

  // Route the preload to the bank being filled and the window to the other
  assign bank_write[0] = write_enable & reset_n & !fill_bank;
  assign bank_write[1] = write_enable & reset_n & fill_bank;
  assign bank_read[0] = fill_bank ? window_read : preload_read;
  assign bank_read[1] = fill_bank ? preload_read : window_read;
  assign bank_address[0] = fill_bank ? window_row : preload_row;
  assign bank_address[1] = fill_bank ? preload_row : window_row;

  // Modes 0 to 2 in the low memory and modes 3 to 5 in the high one
  sram_2p_128x64 #(.WIDTH(36)) u_bank0_low (
    .clk(clk),
    .read_enable(bank_read[0]),
    .read_address(bank_address[0]),
    .read_data(bank_data[0][35:0]),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[35:0])
  );

  sram_2p_128x64 #(.WIDTH(36)) u_bank0_high (
    .clk(clk),
    .read_enable(bank_read[0]),
    .read_address(bank_address[0]),
    .read_data(bank_data[0][71:36]),
    .write_enable(bank_write[0]),
    .write_address(write_row),
    .write_data(write_data[71:36])
  );

  sram_2p_128x64 #(.WIDTH(36)) u_bank1_low (
    .clk(clk),
    .read_enable(bank_read[1]),
    .read_address(bank_address[1]),
    .read_data(bank_data[1][35:0]),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[35:0])
  );

  sram_2p_128x64 #(.WIDTH(36)) u_bank1_high (
    .clk(clk),
    .read_enable(bank_read[1]),
    .read_address(bank_address[1]),
    .read_data(bank_data[1][71:36]),
    .write_enable(bank_write[1]),
    .write_address(write_row),
    .write_data(write_data[71:36])
  );

  // Sort the read data by the bank that was read
  assign preload_data = read_bank ? bank_data[1] : bank_data[0];
  assign window_data = read_bank ? bank_data[0] : bank_data[1];

endmodule
