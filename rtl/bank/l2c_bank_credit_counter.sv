// Credit counter with reservation

module l2c_bank_credit_counter #(
  parameter int CREDITS = 8
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic reserve,
  input  logic unused_return,
  input  logic credit_return,
  output logic available
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] kept;
  logic [COUNT_W-1:0] returned;

  // Count reservations and returns. The returned credit comes from a port
  // late in the cycle, so it only picks one of two sums of the other terms
  assign kept = count - COUNT_W'(reserve) + COUNT_W'(unused_return);
  assign returned = kept + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_W'(CREDITS);
    end else begin
      count <= credit_return ? returned : kept;
    end
  end

  assign available = count != '0;

endmodule
