// Fill beat register

module l2c_bank_fill_buffer
  import l2c_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               open,
  input  logic               draining,
  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic [BEAT_W-1:0]  fill_beat,
  input  logic [DATA_W-1:0]  fill_data,
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [BEAT_W-1:0]  head_beat,
  output logic [DATA_W-1:0]  head_data,
  input  logic               pop
);

  logic push;

  // Take a beat while the held one leaves, so one beat a cycle gets through
  assign fill_ready = open & (~head_valid | draining);
  assign push = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push | (head_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      head_entry <= fill_entry;
      head_beat <= fill_beat;
      head_data <= fill_data;
    end
  end

endmodule
