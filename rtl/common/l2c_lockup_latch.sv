// Scan lockup latch wrapper

module l2c_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while the clock is low, so the next chain segment sees the
  // bit half a cycle late and shift hold holds across the partition boundary
  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(d),
    .Q(q)
  );

endmodule
