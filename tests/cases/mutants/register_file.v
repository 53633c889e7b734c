// Register file for mutant proofs

// Mask the write pins with wen_in, since the macro ignores them while it is low. A mutant that loads
// a stage register while idle then differs at the macro only where the macro would see it.
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  wire [6:0]  write_address;
  wire [63:0] write_data;
  wire [63:0] write_mask;

  assign write_address = waddr_in & {7{wen_in}};
  assign write_data = wdata_in & {64{wen_in}};
  assign write_mask = wmask_in & {64{wen_in}};

  register_file_array u_array (
    .rclk(rclk),
    .wclk(wclk),
    .ren_in(ren_in),
    .wen_in(wen_in),
    .raddr_in(raddr_in),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(rdata_out)
  );

endmodule

// Leave the array itself as a box
module register_file_array (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
