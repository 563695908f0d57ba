// Two-port 64x64 register file wrapper

module l2c_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_enable;
  logic write_enable;

  // Hold the macro idle while scan shifts
  assign read_enable = read & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
