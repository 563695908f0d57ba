// Bank return registers

module l2c_port_ack_stage
  import l2c_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      bank_init_done,
  input  logic                      bank_xbar_credit,
  input  logic [PORTS-1:0]          bank_ack_valid,
  input  logic [SOURCE_W*PORTS-1:0] bank_ack_source,
  output logic [PORTS-1:0]          bank_ack_credit,

  output logic                      init_done,
  output logic                      xbar_credit,
  output logic [PORTS-1:0]          ack_valid,
  output logic [SOURCE_W*PORTS-1:0] ack_source,
  input  logic [PORTS-1:0]          ack_credit
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
      xbar_credit <= 1'b0;
      ack_valid <= '0;
      bank_ack_credit <= '0;
    end else begin
      init_done <= bank_init_done;
      xbar_credit <= bank_xbar_credit;
      ack_valid <= bank_ack_valid;
      bank_ack_credit <= ack_credit;
    end
  end

  always_ff @(posedge clk) begin
    ack_source <= bank_ack_source;
  end

endmodule
