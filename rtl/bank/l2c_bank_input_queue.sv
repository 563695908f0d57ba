// Bank input queue

module l2c_bank_input_queue
  import l2c_pkg::*;
#(
  parameter int WIDTH = 233
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  localparam int D = INPUT_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(INPUT_QUEUE_DEPTH);

  logic [WIDTH-1:0]   storage [D];
  logic [POINTER_W:0] count;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // Pointers, count and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit <= 1'b0;
    end else begin
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credit <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_data = storage[read_pointer];

  // Gated entries
  for (genvar i = 0; i < D; i++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = push & (write_pointer == POINTER_W'(i));

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign storage[i] = stored;
  end

endmodule
