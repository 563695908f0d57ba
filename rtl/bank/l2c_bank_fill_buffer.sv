// Fill beat buffer

module l2c_bank_fill_buffer
  import l2c_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               open,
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

  localparam int WIDTH = ENTRY_W + BEAT_W + DATA_W;

  logic [WIDTH-1:0] storage [2];
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;

  // Two beats, one accepted per cycle
  assign fill_ready = open & (count != 2'd2);
  assign push = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= {fill_entry, fill_beat, fill_data};
    end
  end

  assign head_valid = count != 2'd0;
  assign {head_entry, head_beat, head_data} = storage[read_pointer];

endmodule
