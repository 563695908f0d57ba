// Single-port 64x256 SRAM wrapper

module l2c_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic write_enable;

  // Hold the macro idle while scan shifts
  assign chip_enable = (read | write) & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
