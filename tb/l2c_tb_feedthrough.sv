// Karaganda-L2C feedthrough check

module l2c_tb_feedthrough;
  import l2c_ref_pkg::*;

  localparam int COLUMNS = 2;

  // Far bank's group and ack credits: south lane register, near bank's feedthrough input, far bank's pins
  wire [FT_NORTH_BITS-1:0] lane_group [COLUMNS];
  wire [FT_NORTH_BITS-1:0] near_north_in [COLUMNS];
  wire [FT_NORTH_BITS-1:0] far_group [COLUMNS];

  // Far bank's acks: its pins, near bank's feedthrough input, south region
  wire [FT_SOUTH_BITS-1:0] far_acks [COLUMNS];
  wire [FT_SOUTH_BITS-1:0] near_south_in [COLUMNS];
  wire [FT_SOUTH_BITS-1:0] south_acks [COLUMNS];

  // Near bank's miss: its pins, far bank's feedthrough input, north region slice
  wire [FT_NORTH_BITS-1:0] near_miss [COLUMNS];
  wire [FT_NORTH_BITS-1:0] far_north_in [COLUMNS];
  wire [FT_NORTH_BITS-1:0] slice_miss [COLUMNS];

  // Near bank's fill: north region slice, far bank's feedthrough input, near bank's pins
  wire [FT_SOUTH_BITS-1:0] slice_fill [COLUMNS];
  wire [FT_SOUTH_BITS-1:0] far_south_in [COLUMNS];
  wire [FT_SOUTH_BITS-1:0] near_fill [COLUMNS];

  // West column: bank0 under bank1
  assign lane_group[0] = ft_group_word(l2c_tb.dut.lane_valid[1], l2c_tb.dut.lane_line[1],
    l2c_tb.dut.lane_member_valid[1], l2c_tb.dut.lane_member_op[1], l2c_tb.dut.lane_member_source[1],
    l2c_tb.dut.lane_member_beat[1], l2c_tb.dut.lane_data[1], l2c_tb.dut.lane_be[1],
    l2c_tb.dut.return_ack_credit[1]);
  assign near_north_in[0] = l2c_tb.dut.u_bank0.ft_north_in;
  assign far_group[0] = ft_group_word(l2c_tb.dut.u_bank1.xbar_valid, l2c_tb.dut.u_bank1.xbar_line,
    l2c_tb.dut.u_bank1.xbar_member_valid, l2c_tb.dut.u_bank1.xbar_member_op,
    l2c_tb.dut.u_bank1.xbar_member_source, l2c_tb.dut.u_bank1.xbar_member_beat, l2c_tb.dut.u_bank1.xbar_data,
    l2c_tb.dut.u_bank1.xbar_be, l2c_tb.dut.u_bank1.ack_credit);

  assign far_acks[0] = ft_ack_word(l2c_tb.dut.u_bank1.ack_valid, l2c_tb.dut.u_bank1.ack_source,
    l2c_tb.dut.u_bank1.xbar_credit, l2c_tb.dut.u_bank1.init_done);
  assign near_south_in[0] = l2c_tb.dut.u_bank0.ft_south_in;
  assign south_acks[0] = ft_ack_word(l2c_tb.dut.return_ack_valid[1], l2c_tb.dut.return_ack_source[1],
    l2c_tb.dut.credit_return[1], l2c_tb.dut.init_done[1]);

  assign near_miss[0] = ft_miss_word(l2c_tb.dut.u_bank0.next_miss_valid, l2c_tb.dut.u_bank0.next_miss_line,
    l2c_tb.dut.u_bank0.next_miss_sector, l2c_tb.dut.u_bank0.next_miss_entry, l2c_tb.dut.u_bank0.next_fill_ready);
  assign far_north_in[0] = l2c_tb.dut.u_bank1.ft_north_in;
  assign slice_miss[0] = ft_miss_word(l2c_tb.dut.u_next0.bank_miss_valid, l2c_tb.dut.u_next0.bank_miss_line,
    l2c_tb.dut.u_next0.bank_miss_sector, l2c_tb.dut.u_next0.bank_miss_entry, l2c_tb.dut.u_next0.bank_fill_ready);

  assign slice_fill[0] = ft_fill_word(l2c_tb.dut.u_next0.bank_fill_valid, l2c_tb.dut.u_next0.bank_fill_entry,
    l2c_tb.dut.u_next0.bank_fill_beat, l2c_tb.dut.u_next0.bank_fill_data, l2c_tb.dut.u_next0.bank_miss_ready);
  assign far_south_in[0] = l2c_tb.dut.u_bank1.ft_south_in;
  assign near_fill[0] = ft_fill_word(l2c_tb.dut.u_bank0.next_fill_valid, l2c_tb.dut.u_bank0.next_fill_entry,
    l2c_tb.dut.u_bank0.next_fill_beat, l2c_tb.dut.u_bank0.next_fill_data, l2c_tb.dut.u_bank0.next_miss_ready);

  // East column: bank2 under bank3
  assign lane_group[1] = ft_group_word(l2c_tb.dut.lane_valid[3], l2c_tb.dut.lane_line[3],
    l2c_tb.dut.lane_member_valid[3], l2c_tb.dut.lane_member_op[3], l2c_tb.dut.lane_member_source[3],
    l2c_tb.dut.lane_member_beat[3], l2c_tb.dut.lane_data[3], l2c_tb.dut.lane_be[3],
    l2c_tb.dut.return_ack_credit[3]);
  assign near_north_in[1] = l2c_tb.dut.u_bank2.ft_north_in;
  assign far_group[1] = ft_group_word(l2c_tb.dut.u_bank3.xbar_valid, l2c_tb.dut.u_bank3.xbar_line,
    l2c_tb.dut.u_bank3.xbar_member_valid, l2c_tb.dut.u_bank3.xbar_member_op,
    l2c_tb.dut.u_bank3.xbar_member_source, l2c_tb.dut.u_bank3.xbar_member_beat, l2c_tb.dut.u_bank3.xbar_data,
    l2c_tb.dut.u_bank3.xbar_be, l2c_tb.dut.u_bank3.ack_credit);

  assign far_acks[1] = ft_ack_word(l2c_tb.dut.u_bank3.ack_valid, l2c_tb.dut.u_bank3.ack_source,
    l2c_tb.dut.u_bank3.xbar_credit, l2c_tb.dut.u_bank3.init_done);
  assign near_south_in[1] = l2c_tb.dut.u_bank2.ft_south_in;
  assign south_acks[1] = ft_ack_word(l2c_tb.dut.return_ack_valid[3], l2c_tb.dut.return_ack_source[3],
    l2c_tb.dut.credit_return[3], l2c_tb.dut.init_done[3]);

  assign near_miss[1] = ft_miss_word(l2c_tb.dut.u_bank2.next_miss_valid, l2c_tb.dut.u_bank2.next_miss_line,
    l2c_tb.dut.u_bank2.next_miss_sector, l2c_tb.dut.u_bank2.next_miss_entry, l2c_tb.dut.u_bank2.next_fill_ready);
  assign far_north_in[1] = l2c_tb.dut.u_bank3.ft_north_in;
  assign slice_miss[1] = ft_miss_word(l2c_tb.dut.u_next2.bank_miss_valid, l2c_tb.dut.u_next2.bank_miss_line,
    l2c_tb.dut.u_next2.bank_miss_sector, l2c_tb.dut.u_next2.bank_miss_entry, l2c_tb.dut.u_next2.bank_fill_ready);

  assign slice_fill[1] = ft_fill_word(l2c_tb.dut.u_next2.bank_fill_valid, l2c_tb.dut.u_next2.bank_fill_entry,
    l2c_tb.dut.u_next2.bank_fill_beat, l2c_tb.dut.u_next2.bank_fill_data, l2c_tb.dut.u_next2.bank_miss_ready);
  assign far_south_in[1] = l2c_tb.dut.u_bank3.ft_south_in;
  assign near_fill[1] = ft_fill_word(l2c_tb.dut.u_bank2.next_fill_valid, l2c_tb.dut.u_bank2.next_fill_entry,
    l2c_tb.dut.u_bank2.next_fill_beat, l2c_tb.dut.u_bank2.next_fill_data, l2c_tb.dut.u_bank2.next_miss_ready);

  // Report the first bit in which two words differ
  function automatic void compare(int column, ft_kind_t kind, logic [FT_NORTH_BITS-1:0] seen,
                                  logic [FT_NORTH_BITS-1:0] expected, int width, string what);
    for (int index = 0; index < width; index++)
      if (seen[index] !== expected[index]) begin
        fail($sformatf("feedthrough, %s column: %s, bit %0d (%s) is %b, %b expected", column == 0 ? "west" : "east",
                       what, index, ft_field(kind, index), seen[index], expected[index]));
        return;
      end
  endfunction

  // Swap two line bits of bank1's group in bank0, for the run that must fail
  initial begin
    string name;
    if ($value$plusargs("fault=%s", name) && name == "swapped_feedthrough") begin
      force l2c_tb.dut.u_bank0.ft_north_out[FT_GROUP_LINE + 1] = l2c_tb.dut.u_bank0.ft_north_in[FT_GROUP_LINE + 2];
      force l2c_tb.dut.u_bank0.ft_north_out[FT_GROUP_LINE + 2] = l2c_tb.dut.u_bank0.ft_north_in[FT_GROUP_LINE + 1];
      note("feedthrough fault: bank0 swaps xbar_line[1] and xbar_line[2] of bank1's group");
    end
    note("feedthrough check on both columns, every cycle");
  end

  // Compare every hop in the middle of each cycle
  always @(negedge l2c_tb.clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      compare(column, FT_GROUP, near_north_in[column], lane_group[column], FT_NORTH_BITS,
              "near bank's north feedthrough input against the far bank's lane register and ack credits");
      compare(column, FT_GROUP, far_group[column], lane_group[column], FT_NORTH_BITS,
              "far bank's crossbar pins and ack credits against its lane register and ack credits");
      compare(column, FT_ACK, FT_NORTH_BITS'(near_south_in[column]), FT_NORTH_BITS'(far_acks[column]), FT_SOUTH_BITS,
              "near bank's south feedthrough input against the far bank's acks");
      compare(column, FT_ACK, FT_NORTH_BITS'(south_acks[column]), FT_NORTH_BITS'(far_acks[column]), FT_SOUTH_BITS,
              "south region's acks, crossbar credit and walk status against the far bank's");
      compare(column, FT_MISS, far_north_in[column], near_miss[column], FT_NORTH_BITS,
              "far bank's north feedthrough input against the near bank's miss");
      compare(column, FT_MISS, slice_miss[column], near_miss[column], FT_NORTH_BITS,
              "north region's slice against the near bank's miss");
      compare(column, FT_FILL, FT_NORTH_BITS'(far_south_in[column]), FT_NORTH_BITS'(slice_fill[column]),
              FT_SOUTH_BITS, "far bank's south feedthrough input against the north region's fill");
      compare(column, FT_FILL, FT_NORTH_BITS'(near_fill[column]), FT_NORTH_BITS'(slice_fill[column]), FT_SOUTH_BITS,
              "near bank's fill pins against the north region's fill");
    end
  end

endmodule

// The check reaches into the design, which the sign-off bench and its netlist runs must not do, so
// it is bound to the testbench from here and compiled only by the project's own bench runs
bind l2c_tb l2c_tb_feedthrough u_feedthrough ();
