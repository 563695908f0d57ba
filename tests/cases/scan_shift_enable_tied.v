// Scan case: one flop's scan enable tied low

module scan_case (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire low;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R \chain0.first  (.CLK(clk), .D(rst_n), .QN(chain0_middle), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0.second  (.CLK(clk), .D(rst_n), .QN(scan_out[0]), .SE(scan_en), .SI(chain0_middle));
 SDFHx1_ASAP7_75t_R \chain1.first  (.CLK(clk), .D(rst_n), .QN(chain1_middle), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1.second  (.CLK(clk), .D(rst_n), .QN(scan_out[1]), .SE(scan_en), .SI(chain1_middle));
 SDFHx1_ASAP7_75t_R \chain2.first  (.CLK(clk), .D(rst_n), .QN(chain2_middle), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2.second  (.CLK(clk), .D(rst_n), .QN(scan_out[2]), .SE(scan_en), .SI(chain2_middle));
 SDFHx1_ASAP7_75t_R \chain3.first  (.CLK(clk), .D(rst_n), .QN(chain3_middle), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3.second  (.CLK(clk), .D(rst_n), .QN(scan_out[3]), .SE(low), .SI(chain3_middle));
 SDFHx1_ASAP7_75t_R \chain4.first  (.CLK(clk), .D(rst_n), .QN(chain4_middle), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \chain4.second  (.CLK(clk), .D(rst_n), .QN(scan_out[4]), .SE(scan_en), .SI(chain4_middle));
 SDFHx1_ASAP7_75t_R \chain5.first  (.CLK(clk), .D(rst_n), .QN(chain5_middle), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \chain5.second  (.CLK(clk), .D(rst_n), .QN(scan_out[5]), .SE(scan_en), .SI(chain5_middle));
 SDFHx1_ASAP7_75t_R \chain6.first  (.CLK(clk), .D(rst_n), .QN(chain6_middle), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \chain6.second  (.CLK(clk), .D(rst_n), .QN(scan_out[6]), .SE(scan_en), .SI(chain6_middle));
 SDFHx1_ASAP7_75t_R \chain7.first  (.CLK(clk), .D(rst_n), .QN(chain7_middle), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \chain7.second  (.CLK(clk), .D(rst_n), .QN(scan_out[7]), .SE(scan_en), .SI(chain7_middle));
endmodule
