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

endmodule
