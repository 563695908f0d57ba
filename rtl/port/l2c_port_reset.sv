// Reset pipeline head

module l2c_port_reset (
  input  logic clk,
  input  logic rst_n,
  output logic pin_n,
  output logic trunk_n,
  output logic reset_n
);

  logic south_n;

  // Register the pin beside it, then once more at the foot of the spine
  always_ff @(posedge clk) begin
    pin_n <= rst_n;
    trunk_n <= pin_n;
  end

  // Delay the south region's copy to the depth of every other region
  always_ff @(posedge clk) begin
    south_n <= trunk_n;
    reset_n <= south_n;
  end

endmodule
