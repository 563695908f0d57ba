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

  // Count reservations and returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_W'(CREDITS);
    end else begin
      count <= count - COUNT_W'(reserve) + COUNT_W'(unused_return) + COUNT_W'(credit_return);
    end
  end

  assign available = count != '0;

endmodule
