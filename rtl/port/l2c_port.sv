// Top level: coalescing port of one L2 slice

module l2c_port
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Network port 0
  input  logic         net0_req_valid,
  output logic         net0_req_ready,
  input  logic [47:0]  net0_req_header,
  input  logic [127:0] net0_req_data,
  input  logic [15:0]  net0_req_be,
  output logic         net0_req_credit,
  output logic         net0_ack_valid,
  output logic [7:0]   net0_ack_source,

  // Network port 1
  input  logic         net1_req_valid,
  output logic         net1_req_ready,
  input  logic [47:0]  net1_req_header,
  input  logic [127:0] net1_req_data,
  input  logic [15:0]  net1_req_be,
  output logic         net1_req_credit,
  output logic         net1_ack_valid,
  output logic [7:0]   net1_ack_source,

  // Network port 2
  input  logic         net2_req_valid,
  output logic         net2_req_ready,
  input  logic [47:0]  net2_req_header,
  input  logic [127:0] net2_req_data,
  input  logic [15:0]  net2_req_be,
  output logic         net2_req_credit,
  output logic         net2_ack_valid,
  output logic [7:0]   net2_ack_source,

  // Network port 3
  input  logic         net3_req_valid,
  output logic         net3_req_ready,
  input  logic [47:0]  net3_req_header,
  input  logic [127:0] net3_req_data,
  input  logic [15:0]  net3_req_be,
  output logic         net3_req_credit,
  output logic         net3_ack_valid,
  output logic [7:0]   net3_ack_source,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Bank 0 data array
  output logic         array0_cmd_valid,
  output logic [1:0]   array0_cmd_opcode,
  output logic [5:0]   array0_cmd_set,
  output logic [3:0]   array0_cmd_way,
  output logic [2:0]   array0_cmd_beat,
  output logic         array0_cmd_write,
  output logic [127:0] array0_cmd_data,
  output logic [15:0]  array0_cmd_be,
  output logic [3:0]   array0_cmd_dest_valid,
  output logic [31:0]  array0_cmd_dest_source,
  output logic [11:0]  array0_cmd_dest_beat,
  output logic [24:0]  array0_cmd_tag,
  output logic [3:0]   array0_cmd_sectors,
  input  logic         array0_cmd_credit,
  input  logic         array0_evict_done,

  // Bank 1 data array
  output logic         array1_cmd_valid,
  output logic [1:0]   array1_cmd_opcode,
  output logic [5:0]   array1_cmd_set,
  output logic [3:0]   array1_cmd_way,
  output logic [2:0]   array1_cmd_beat,
  output logic         array1_cmd_write,
  output logic [127:0] array1_cmd_data,
  output logic [15:0]  array1_cmd_be,
  output logic [3:0]   array1_cmd_dest_valid,
  output logic [31:0]  array1_cmd_dest_source,
  output logic [11:0]  array1_cmd_dest_beat,
  output logic [24:0]  array1_cmd_tag,
  output logic [3:0]   array1_cmd_sectors,
  input  logic         array1_cmd_credit,
  input  logic         array1_evict_done,

  // Bank 2 data array
  output logic         array2_cmd_valid,
  output logic [1:0]   array2_cmd_opcode,
  output logic [5:0]   array2_cmd_set,
  output logic [3:0]   array2_cmd_way,
  output logic [2:0]   array2_cmd_beat,
  output logic         array2_cmd_write,
  output logic [127:0] array2_cmd_data,
  output logic [15:0]  array2_cmd_be,
  output logic [3:0]   array2_cmd_dest_valid,
  output logic [31:0]  array2_cmd_dest_source,
  output logic [11:0]  array2_cmd_dest_beat,
  output logic [24:0]  array2_cmd_tag,
  output logic [3:0]   array2_cmd_sectors,
  input  logic         array2_cmd_credit,
  input  logic         array2_evict_done,

  // Bank 3 data array
  output logic         array3_cmd_valid,
  output logic [1:0]   array3_cmd_opcode,
  output logic [5:0]   array3_cmd_set,
  output logic [3:0]   array3_cmd_way,
  output logic [2:0]   array3_cmd_beat,
  output logic         array3_cmd_write,
  output logic [127:0] array3_cmd_data,
  output logic [15:0]  array3_cmd_be,
  output logic [3:0]   array3_cmd_dest_valid,
  output logic [31:0]  array3_cmd_dest_source,
  output logic [11:0]  array3_cmd_dest_beat,
  output logic [24:0]  array3_cmd_tag,
  output logic [3:0]   array3_cmd_sectors,
  input  logic         array3_cmd_credit,
  input  logic         array3_evict_done,

  // Bank 0 next level
  output logic         next0_miss_valid,
  input  logic         next0_miss_ready,
  output logic [32:0]  next0_miss_line,
  output logic [1:0]   next0_miss_sector,
  output logic [3:0]   next0_miss_entry,
  input  logic         next0_fill_valid,
  output logic         next0_fill_ready,
  input  logic [3:0]   next0_fill_entry,
  input  logic [2:0]   next0_fill_beat,
  input  logic [127:0] next0_fill_data,

  // Bank 1 next level
  output logic         next1_miss_valid,
  input  logic         next1_miss_ready,
  output logic [32:0]  next1_miss_line,
  output logic [1:0]   next1_miss_sector,
  output logic [3:0]   next1_miss_entry,
  input  logic         next1_fill_valid,
  output logic         next1_fill_ready,
  input  logic [3:0]   next1_fill_entry,
  input  logic [2:0]   next1_fill_beat,
  input  logic [127:0] next1_fill_data,

  // Bank 2 next level
  output logic         next2_miss_valid,
  input  logic         next2_miss_ready,
  output logic [32:0]  next2_miss_line,
  output logic [1:0]   next2_miss_sector,
  output logic [3:0]   next2_miss_entry,
  input  logic         next2_fill_valid,
  output logic         next2_fill_ready,
  input  logic [3:0]   next2_fill_entry,
  input  logic [2:0]   next2_fill_beat,
  input  logic [127:0] next2_fill_data,

  // Bank 3 next level
  output logic         next3_miss_valid,
  input  logic         next3_miss_ready,
  output logic [32:0]  next3_miss_line,
  output logic [1:0]   next3_miss_sector,
  output logic [3:0]   next3_miss_entry,
  input  logic         next3_fill_valid,
  output logic         next3_fill_ready,
  input  logic [3:0]   next3_fill_entry,
  input  logic [2:0]   next3_fill_beat,
  input  logic [127:0] next3_fill_data

);

endmodule
