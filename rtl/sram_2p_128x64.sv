// Two-port register file wrapper

module sram_2p_128x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  localparam int MACRO_WIDTH = 64;

  logic [MACRO_WIDTH-1:0] macro_write_data;
  logic [MACRO_WIDTH-1:0] macro_write_mask;
  logic [MACRO_WIDTH-1:0] macro_read_data;

  // Pad data and mask off the unused bits
  always_comb begin
    macro_write_data = '0;
    macro_write_data[WIDTH-1:0] = write_data;
    macro_write_mask = '0;
    macro_write_mask[WIDTH-1:0] = '1;
  end

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(macro_write_data),
    .wmask_in(macro_write_mask),
    .rdata_out(macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
