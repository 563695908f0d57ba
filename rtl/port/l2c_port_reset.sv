// Reset pipeline

module l2c_port_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic output_reset_n
);

  logic stage1_n;
  logic stage2_n;

  // Register the reset twice before it fans out to the banks and the top
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign reset_n = stage2_n;

  // Clear the valid, ready and credit outputs from the edge that first sees
  // rst_n low, because the senders, the arrays and the next level are reset
  // on that edge. It rises with reset_n, so every flop leaves reset together.
  assign output_reset_n = rst_n & stage1_n & stage2_n;

endmodule
