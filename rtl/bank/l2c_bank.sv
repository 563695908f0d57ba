// Bank partition

module l2c_bank
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         init_done,

  // Crossbar groups
  input  logic         xbar_valid,
  input  logic [32:0]  xbar_line,
  input  logic [3:0]   xbar_member_valid,
  input  logic [7:0]   xbar_member_op,
  input  logic [31:0]  xbar_member_source,
  input  logic [11:0]  xbar_member_beat,
  input  logic [127:0] xbar_data,
  input  logic [15:0]  xbar_be,
  output logic         xbar_credit,

  // Acknowledgements
  output logic [3:0]   ack_valid,
  output logic [31:0]  ack_source,
  input  logic [3:0]   ack_credit,

  // Data array
  output logic         array_cmd_valid,
  output logic [1:0]   array_cmd_opcode,
  output logic [5:0]   array_cmd_set,
  output logic [3:0]   array_cmd_way,
  output logic [2:0]   array_cmd_beat,
  output logic         array_cmd_write,
  output logic [127:0] array_cmd_data,
  output logic [15:0]  array_cmd_be,
  output logic [3:0]   array_cmd_dest_valid,
  output logic [31:0]  array_cmd_dest_source,
  output logic [11:0]  array_cmd_dest_beat,
  output logic [24:0]  array_cmd_tag,
  output logic [3:0]   array_cmd_sectors,
  input  logic         array_cmd_credit,
  input  logic         array_evict_done,

  // Next level
  output logic         next_miss_valid,
  input  logic         next_miss_ready,
  output logic [32:0]  next_miss_line,
  output logic [1:0]   next_miss_sector,
  output logic [3:0]   next_miss_entry,
  input  logic         next_fill_valid,
  output logic         next_fill_ready,
  input  logic [3:0]   next_fill_entry,
  input  logic [2:0]   next_fill_beat,
  input  logic [127:0] next_fill_data
);

  logic             walk_active;
  logic [SET_W-1:0] walk_set;

  // Set walk
  l2c_bank_walk u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .init_done(init_done)
  );

  logic [255:0] tag_low_read;
  logic [255:0] tag_high_read;
  logic [63:0]  valid_read;
  logic [63:0]  dirty_read;
  logic [63:0]  age_read;
  logic [63:0]  line_low_read;
  logic [63:0]  line_high_read;
  logic [63:0]  line_enable_read;
  logic [63:0]  legal_ages;

  // Load way i with age i during the walk
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      legal_ages[4*way +: 4] = 4'(way);
    end
  end

  // Tag memories
  l2c_sram_64x256 u_tag_low (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .write(walk_active),
    .address(walk_set),
    .write_data('0),
    .read_data(tag_low_read)
  );

  l2c_sram_64x256 u_tag_high (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .write(walk_active),
    .address(walk_set),
    .write_data('0),
    .read_data(tag_high_read)
  );

  // Sector state and ages
  l2c_regfile_64x64 u_sector_valid (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .read_address('0),
    .read_data(valid_read),
    .write(walk_active),
    .write_address(walk_set),
    .write_data('0),
    .write_mask('1)
  );

  l2c_regfile_64x64 u_sector_dirty (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .read_address('0),
    .read_data(dirty_read),
    .write(walk_active),
    .write_address(walk_set),
    .write_data('0),
    .write_mask('1)
  );

  l2c_regfile_64x64 u_ages (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .read_address('0),
    .read_data(age_read),
    .write(walk_active),
    .write_address(walk_set),
    .write_data(legal_ages),
    .write_mask('1)
  );

  // Line buffer
  l2c_regfile_128x64 u_line_data_low (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .read_address('0),
    .read_data(line_low_read),
    .write(1'b0),
    .write_address('0),
    .write_data('0),
    .write_mask('0)
  );

  l2c_regfile_128x64 u_line_data_high (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .read_address('0),
    .read_data(line_high_read),
    .write(1'b0),
    .write_address('0),
    .write_data('0),
    .write_mask('0)
  );

  l2c_regfile_128x64 u_line_enables (
    .clk(clk),
    .scan_en(scan_en),
    .read(1'b0),
    .read_address('0),
    .read_data(line_enable_read),
    .write(1'b0),
    .write_address('0),
    .write_data('0),
    .write_mask('0)
  );

  // Outputs held idle until the pipeline is in
  assign scan_out = '0;
  assign xbar_credit = 1'b0;
  assign ack_valid = '0;
  assign ack_source = '0;
  assign array_cmd_valid = 1'b0;
  assign array_cmd_opcode = '0;
  assign array_cmd_set = '0;
  assign array_cmd_way = '0;
  assign array_cmd_beat = '0;
  assign array_cmd_write = 1'b0;
  assign array_cmd_data = '0;
  assign array_cmd_be = '0;
  assign array_cmd_dest_valid = '0;
  assign array_cmd_dest_source = '0;
  assign array_cmd_dest_beat = '0;
  assign array_cmd_tag = '0;
  assign array_cmd_sectors = '0;
  assign next_miss_valid = 1'b0;
  assign next_miss_line = '0;
  assign next_miss_sector = '0;
  assign next_miss_entry = '0;
  assign next_fill_ready = 1'b0;

  // Inputs that the pipeline will read, gathered so that lint sees them used
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, xbar_valid, xbar_line, xbar_member_valid, xbar_member_op,
                           xbar_member_source, xbar_member_beat, xbar_data, xbar_be, ack_credit,
                           array_cmd_credit, array_evict_done, next_miss_ready, next_fill_valid,
                           next_fill_entry, next_fill_beat, next_fill_data, tag_low_read,
                           tag_high_read, valid_read, dirty_read, age_read, line_low_read,
                           line_high_read, line_enable_read};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
