// Reset stage of one region

module l2c_port_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

endmodule
