// X case: a valid flop that reset never reaches

module xcheck_case (clk, rst_n, scan_en, scan_in, scan_out, req_ready, req_valid);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 output req_ready;
 output req_valid;

 wire ready_n;
 wire valid_n;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(rst_n), .QN(ready_n));
 INVx1_ASAP7_75t_R ready_out (.A(ready_n), .Y(req_ready));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_n), .QN(valid_n));
 INVx1_ASAP7_75t_R valid_out (.A(valid_n), .Y(req_valid));
 assign scan_out = {8{low}};
endmodule
