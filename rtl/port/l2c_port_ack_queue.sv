// Acknowledgement queue of one network port

module l2c_port_ack_queue
  import l2c_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic [BANKS-1:0]                in_valid,
  input  logic [BANKS-1:0][SOURCE_W-1:0]  in_source,
  output logic [BANKS-1:0]                in_credit,

  output logic                            ack_valid,
  output logic [SOURCE_W-1:0]             ack_source
);

  localparam int DEPTH = ACK_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);

  // One queue per bank, as deep as that bank's credits for this port
  logic [BANKS-1:0][DEPTH-1:0][SOURCE_W-1:0] entry;
  logic [BANKS-1:0][POINTER_W-1:0]           write_pointer;
  logic [BANKS-1:0][POINTER_W-1:0]           read_pointer;
  logic [BANKS-1:0][POINTER_W:0]             count;
  logic [BANKS-1:0]                          nonempty;
  logic [BANKS-1:0]                          take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    assign nonempty[bank] = count[bank] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
        count[bank] <= '0;
      end else begin
        write_pointer[bank] <= write_pointer[bank] + POINTER_W'(in_valid[bank]);
        read_pointer[bank] <= read_pointer[bank] + POINTER_W'(take[bank]);
        count[bank] <= count[bank] + (POINTER_W + 1)'(in_valid[bank]) - (POINTER_W + 1)'(take[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[bank]) begin
        entry[bank][write_pointer[bank]] <= in_source[bank];
      end
    end
  end

  // Take one ack a cycle, round robin over the banks
  logic [BANKS-1:0] last_take;
  logic [BANKS-1:0] after_last;
  logic [BANKS-1:0] preferred;

  always_comb begin
    after_last = '0;
    for (int bank = 1; bank < BANKS; bank++) begin
      after_last[bank] = after_last[bank - 1] | last_take[bank - 1];
    end
  end

  assign preferred = nonempty & after_last;
  assign take = (preferred != '0) ? (preferred & ~(preferred - BANKS'(1))) : (nonempty & ~(nonempty - BANKS'(1)));
  assign in_credit = take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_take <= BANKS'(1) << (BANKS - 1);
    end else if (nonempty != '0) begin
      last_take <= take;
    end
  end

  // Registered network ack
  logic [SOURCE_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected = selected | ({SOURCE_W{take[bank]}} & entry[bank][read_pointer[bank]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= nonempty != '0;
    end
  end

  always_ff @(posedge clk) begin
    ack_source <= selected;
  end

endmodule
