// Port-to-bank crossbar

module l2c_crossbar
  import l2c_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic [PORTS-1:0][1:0]                 slot_op,
  input  logic [PORTS-1:0][SOURCE_W-1:0]        slot_source,
  input  logic [PORTS-1:0][LINE_W-1:0]          slot_line,
  input  logic [PORTS-1:0][BEAT_W-1:0]          slot_beat,
  input  logic [PORTS-1:0][DATA_W-1:0]          slot_data,
  input  logic [PORTS-1:0][BANKS-1:0]           slot_bank,
  input  logic [PORTS-1:0]                      leader,
  input  logic [PORTS-1:0][PORTS-1:0]           member,
  input  logic [PORTS-1:0][BE_W-1:0]            winner_be,
  output logic [PORTS-1:0]                      pop,

  input  logic [BANKS-1:0]                      credit_return,

  output logic [BANKS-1:0]                      lane_valid,
  output logic [BANKS-1:0][LINE_W-1:0]          lane_line,
  output logic [BANKS-1:0][PORTS-1:0]           lane_member_valid,
  output logic [BANKS-1:0][2*PORTS-1:0]         lane_member_op,
  output logic [BANKS-1:0][SOURCE_W*PORTS-1:0]  lane_member_source,
  output logic [BANKS-1:0][BEAT_W*PORTS-1:0]    lane_member_beat,
  output logic [BANKS-1:0][DATA_W-1:0]          lane_data,
  output logic [BANKS-1:0][BE_W-1:0]            lane_be
);

  localparam int CREDIT_W = 4;

  // Requests from group leaders
  logic [BANKS-1:0][PORTS-1:0] request;
  logic [BANKS-1:0]            has_credit;
  logic [BANKS-1:0]            send;
  logic [BANKS-1:0][PORTS-1:0] grant;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        request[bank][port] = leader[port] & slot_bank[port][bank];
      end
    end
  end

  // Input queue credits, eight per bank
  logic [BANKS-1:0][CREDIT_W-1:0] credit_count;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign has_credit[bank] = credit_count[bank] != '0;
    assign send[bank] = has_credit[bank] & (request[bank] != '0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[bank] <= CREDIT_W'(INPUT_QUEUE_DEPTH);
      end else begin
        credit_count[bank] <= credit_count[bank] - CREDIT_W'(send[bank]) + CREDIT_W'(credit_return[bank]);
      end
    end
  end

  // Round robin over the leading ports, starting after the last grant
  logic [BANKS-1:0][PORTS-1:0] last_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    logic [PORTS-1:0] after_last;
    logic [PORTS-1:0] preferred;
    logic [PORTS-1:0] preferred_first;
    logic [PORTS-1:0] any_first;

    always_comb begin
      after_last = '0;
      for (int port = 1; port < PORTS; port++) begin
        after_last[port] = after_last[port - 1] | last_grant[bank][port - 1];
      end
    end

    assign preferred = request[bank] & after_last;
    assign preferred_first = preferred & ~(preferred - PORTS'(1));
    assign any_first = request[bank] & ~(request[bank] - PORTS'(1));
    assign grant[bank] = !has_credit[bank] ? '0 : (preferred != '0) ? preferred_first : any_first;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_grant[bank] <= PORTS'(1) << (PORTS - 1);
      end else if (send[bank]) begin
        last_grant[bank] <= grant[bank];
      end
    end
  end

  // Granted members of each bank's group
  logic [BANKS-1:0][PORTS-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int first = 0; first < PORTS; first++) begin
        chosen[bank] = chosen[bank] | ({PORTS{grant[bank][first]}} & member[first]);
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop = pop | chosen[bank];
    end
  end

  // Lane payload: the leader gives the line, the members' winners the bytes
  logic [BANKS-1:0][LINE_W-1:0] next_line;
  logic [BANKS-1:0][DATA_W-1:0] next_data;
  logic [BANKS-1:0][BE_W-1:0]   next_be;

  always_comb begin
    next_line = '0;
    next_data = '0;
    next_be = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        next_line[bank] = next_line[bank] | ({LINE_W{grant[bank][port]}} & slot_line[port]);
        next_be[bank] = next_be[bank] | ({BE_W{chosen[bank][port]}} & winner_be[port]);
        for (int byte_index = 0; byte_index < BE_W; byte_index++) begin
          next_data[bank][8*byte_index +: 8] = next_data[bank][8*byte_index +: 8]
            | ({8{chosen[bank][port] & winner_be[port][byte_index]}} & slot_data[port][8*byte_index +: 8]);
        end
      end
    end
  end

  // Lane registers (E3), south region
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= send;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane
    logic                      lane_clk;
    logic [LINE_W-1:0]         line;
    logic [PORTS-1:0]          member_valid;
    logic [2*PORTS-1:0]        member_op;
    logic [SOURCE_W*PORTS-1:0] member_source;
    logic [BEAT_W*PORTS-1:0]   member_beat;
    logic [DATA_W-1:0]         data;
    logic [BE_W-1:0]           be;

    l2c_clock_gate u_lane_gate (
      .clk(clk),
      .enable(send[bank]),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      line <= next_line[bank];
      member_valid <= chosen[bank];
      member_op <= slot_op;
      member_source <= slot_source;
      member_beat <= slot_beat;
      data <= next_data[bank];
      be <= next_be[bank];
    end

    assign lane_line[bank] = line;
    assign lane_member_valid[bank] = member_valid;
    assign lane_member_op[bank] = member_op;
    assign lane_member_source[bank] = member_source;
    assign lane_member_beat[bank] = member_beat;
    assign lane_data[bank] = data;
    assign lane_be[bank] = be;
  end

endmodule
