// Second crossbar lane register

module l2c_port_lane
  import l2c_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic [LINE_W-1:0]             in_line,
  input  logic [PORTS-1:0]              in_member_valid,
  input  logic [2*PORTS-1:0]            in_member_op,
  input  logic [SOURCE_W*PORTS-1:0]     in_member_source,
  input  logic [BEAT_W*PORTS-1:0]       in_member_beat,
  input  logic [DATA_W-1:0]             in_data,
  input  logic [BE_W-1:0]               in_be,

  output logic                          out_valid,
  output logic [LINE_W-1:0]             out_line,
  output logic [PORTS-1:0]              out_member_valid,
  output logic [2*PORTS-1:0]            out_member_op,
  output logic [SOURCE_W*PORTS-1:0]     out_member_source,
  output logic [BEAT_W*PORTS-1:0]       out_member_beat,
  output logic [DATA_W-1:0]             out_data,
  output logic [BE_W-1:0]               out_be
);

  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  l2c_clock_gate u_payload_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_line <= in_line;
    out_member_valid <= in_member_valid;
    out_member_op <= in_member_op;
    out_member_source <= in_member_source;
    out_member_beat <= in_member_beat;
    out_data <= in_data;
    out_be <= in_be;
  end

endmodule
