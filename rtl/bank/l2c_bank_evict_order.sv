// Evict order

module l2c_bank_evict_order
  import l2c_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic               done,
  output logic [ENTRY_W-1:0] done_entry
);

  localparam int POINTER_W = $clog2(MISS_ENTRIES);

  // A power-of-two ring, so the pointers wrap by themselves
  logic [ENTRY_W-1:0]   order [2**POINTER_W];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // Entries in evict order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (done) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order[write_pointer] <= push_entry;
    end
  end

  assign done_entry = order[read_pointer];

endmodule
