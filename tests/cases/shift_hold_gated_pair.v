// Two scan flops behind one clock gate, the second clocked late

module shift_hold_case (clk, scan_en, scan_in, enable, data, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input enable;
  input data;
  output scan_out;

  wire gated_clock;
  wire delay_1;
  wire delay_2;
  wire late_clock;
  wire first_qn;
  wire second_qn;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R first (.CLK(gated_clock), .D(data), .SE(scan_en), .SI(scan_in), .QN(first_qn));

  // Skew the second flop's clock past the first flop's clock-to-output
  BUFx2_ASAP7_75t_R skew_1 (.A(gated_clock), .Y(delay_1));
  BUFx2_ASAP7_75t_R skew_2 (.A(delay_1), .Y(delay_2));
  BUFx2_ASAP7_75t_R skew_3 (.A(delay_2), .Y(late_clock));
  SDFHx1_ASAP7_75t_R second (.CLK(late_clock), .D(data), .SE(scan_en), .SI(first_qn), .QN(second_qn));

  BUFx2_ASAP7_75t_R output_buffer (.A(second_qn), .Y(scan_out));
endmodule
