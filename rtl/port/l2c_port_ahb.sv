// AHB-Lite register slave

module l2c_port_ahb
  import l2c_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       haddr,
  input  logic [1:0]       htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  input  logic             walk_done,
  input  logic [PORTS-1:0] requests,
  input  logic [BANKS-1:0] groups,
  input  logic [PORTS-1:0] acks,
  output logic             coalesce
);

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_REQ_COUNT = 6'h02;
  localparam logic [5:0] WORD_GROUP_COUNT = 6'h03;
  localparam logic [5:0] WORD_ACK_COUNT = 6'h04;

  // Bus phases
  logic       address_phase;
  logic       data_valid;
  logic       data_write;
  logic       data_full_word;
  logic [5:0] data_word;
  logic       data_done;
  logic       waiting;

  assign address_phase = hsel & hready & htrans[1];
  assign data_done = data_valid & hreadyout;
  assign waiting = data_valid & ~hreadyout;

  // Take an address phase and hold it until the walk ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_full_word <= 1'b0;
      data_word <= '0;
    end else if (address_phase) begin
      data_valid <= 1'b1;
      data_write <= hwrite;
      data_full_word <= hsize == 3'd2;
      data_word <= haddr[7:2];
    end else if (data_done) begin
      data_valid <= 1'b0;
    end
  end

  // Write at the end of the data phase
  logic store;
  logic store_ctrl;
  logic clear_requests;
  logic clear_groups;
  logic clear_acks;

  assign store = data_done & data_write & data_full_word;
  assign store_ctrl = store & (data_word == WORD_CTRL);
  assign clear_requests = store & (data_word == WORD_REQ_COUNT);
  assign clear_groups = store & (data_word == WORD_GROUP_COUNT);
  assign clear_acks = store & (data_word == WORD_ACK_COUNT);

  // Registers and counters
  logic        coalesce_next;
  logic [31:0] request_count;
  logic [31:0] group_count;
  logic [31:0] ack_count;
  logic [31:0] request_count_next;
  logic [31:0] group_count_next;
  logic [31:0] ack_count_next;

  // Count the events of each cycle, then add them a cycle later
  logic [2:0] request_events;
  logic [2:0] group_events;
  logic [2:0] ack_events;
  logic [2:0] request_step;
  logic [2:0] group_step;
  logic [2:0] ack_step;

  always_comb begin
    request_events = '0;
    ack_events = '0;
    for (int port = 0; port < PORTS; port++) begin
      request_events = request_events + 3'(requests[port]);
      ack_events = ack_events + 3'(acks[port]);
    end
    group_events = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      group_events = group_events + 3'(groups[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_step <= '0;
      group_step <= '0;
      ack_step <= '0;
    end else begin
      request_step <= request_events;
      group_step <= group_events;
      ack_step <= ack_events;
    end
  end

  assign coalesce_next = store_ctrl ? hwdata[0] : coalesce;
  assign request_count_next = clear_requests ? '0 : request_count + 32'(request_step);
  assign group_count_next = clear_groups ? '0 : group_count + 32'(group_step);
  assign ack_count_next = clear_acks ? '0 : ack_count + 32'(ack_step);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coalesce <= 1'b1;
      request_count <= '0;
      group_count <= '0;
      ack_count <= '0;
    end else begin
      coalesce <= coalesce_next;
      request_count <= request_count_next;
      group_count <= group_count_next;
      ack_count <= ack_count_next;
    end
  end

  // Read data: a write in the previous data phase is already seen, and a
  // counter leaves out the events of the last two cycles, which are still
  // in the step registers. Both the new address and the held one are
  // decoded, so the address port meets only the last select, and the data
  // loads in every cycle to keep the decode off the enable.
  logic [31:0] address_value;
  logic [31:0] held_value;

  always_comb begin
    case (haddr[7:2])
      WORD_CTRL: address_value = {31'd0, coalesce_next};
      WORD_STATUS: address_value = {31'd0, walk_done};
      WORD_REQ_COUNT: address_value = clear_requests ? '0 : request_count;
      WORD_GROUP_COUNT: address_value = clear_groups ? '0 : group_count;
      WORD_ACK_COUNT: address_value = clear_acks ? '0 : ack_count;
      default: address_value = '0;
    endcase
  end

  always_comb begin
    case (data_word)
      WORD_CTRL: held_value = {31'd0, coalesce};
      WORD_STATUS: held_value = {31'd0, walk_done};
      WORD_REQ_COUNT: held_value = request_count;
      WORD_GROUP_COUNT: held_value = group_count;
      WORD_ACK_COUNT: held_value = ack_count;
      default: held_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hrdata <= '0;
    end else if (waiting) begin
      hrdata <= held_value;
    end else begin
      hrdata <= address_value;
    end
  end

  // Wait states: a data phase started before the walk ends is held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hreadyout <= 1'b1;
    end else if (address_phase | waiting) begin
      hreadyout <= walk_done;
    end else begin
      hreadyout <= 1'b1;
    end
  end

  assign hresp = 1'b0;

endmodule
