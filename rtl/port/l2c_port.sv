// Top level: coalescing port of one L2 slice

module l2c_port
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Network port 0
  input  logic         net0_req_valid,
  output logic         net0_req_ready,
  input  logic [47:0]  net0_req_header,
  input  logic [127:0] net0_req_data,
  input  logic [15:0]  net0_req_be,
  output logic         net0_req_credit,
  output logic         net0_ack_valid,
  output logic [7:0]   net0_ack_source,

  // Network port 1
  input  logic         net1_req_valid,
  output logic         net1_req_ready,
  input  logic [47:0]  net1_req_header,
  input  logic [127:0] net1_req_data,
  input  logic [15:0]  net1_req_be,
  output logic         net1_req_credit,
  output logic         net1_ack_valid,
  output logic [7:0]   net1_ack_source,

  // Network port 2
  input  logic         net2_req_valid,
  output logic         net2_req_ready,
  input  logic [47:0]  net2_req_header,
  input  logic [127:0] net2_req_data,
  input  logic [15:0]  net2_req_be,
  output logic         net2_req_credit,
  output logic         net2_ack_valid,
  output logic [7:0]   net2_ack_source,

  // Network port 3
  input  logic         net3_req_valid,
  output logic         net3_req_ready,
  input  logic [47:0]  net3_req_header,
  input  logic [127:0] net3_req_data,
  input  logic [15:0]  net3_req_be,
  output logic         net3_req_credit,
  output logic         net3_ack_valid,
  output logic [7:0]   net3_ack_source,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Bank 0 data array
  output logic         array0_cmd_valid,
  output logic [1:0]   array0_cmd_opcode,
  output logic [5:0]   array0_cmd_set,
  output logic [3:0]   array0_cmd_way,
  output logic [2:0]   array0_cmd_beat,
  output logic         array0_cmd_write,
  output logic [127:0] array0_cmd_data,
  output logic [15:0]  array0_cmd_be,
  output logic [3:0]   array0_cmd_dest_valid,
  output logic [31:0]  array0_cmd_dest_source,
  output logic [11:0]  array0_cmd_dest_beat,
  output logic [24:0]  array0_cmd_tag,
  output logic [3:0]   array0_cmd_sectors,
  input  logic         array0_cmd_credit,
  input  logic         array0_evict_done,

  // Bank 1 data array
  output logic         array1_cmd_valid,
  output logic [1:0]   array1_cmd_opcode,
  output logic [5:0]   array1_cmd_set,
  output logic [3:0]   array1_cmd_way,
  output logic [2:0]   array1_cmd_beat,
  output logic         array1_cmd_write,
  output logic [127:0] array1_cmd_data,
  output logic [15:0]  array1_cmd_be,
  output logic [3:0]   array1_cmd_dest_valid,
  output logic [31:0]  array1_cmd_dest_source,
  output logic [11:0]  array1_cmd_dest_beat,
  output logic [24:0]  array1_cmd_tag,
  output logic [3:0]   array1_cmd_sectors,
  input  logic         array1_cmd_credit,
  input  logic         array1_evict_done,

  // Bank 2 data array
  output logic         array2_cmd_valid,
  output logic [1:0]   array2_cmd_opcode,
  output logic [5:0]   array2_cmd_set,
  output logic [3:0]   array2_cmd_way,
  output logic [2:0]   array2_cmd_beat,
  output logic         array2_cmd_write,
  output logic [127:0] array2_cmd_data,
  output logic [15:0]  array2_cmd_be,
  output logic [3:0]   array2_cmd_dest_valid,
  output logic [31:0]  array2_cmd_dest_source,
  output logic [11:0]  array2_cmd_dest_beat,
  output logic [24:0]  array2_cmd_tag,
  output logic [3:0]   array2_cmd_sectors,
  input  logic         array2_cmd_credit,
  input  logic         array2_evict_done,

  // Bank 3 data array
  output logic         array3_cmd_valid,
  output logic [1:0]   array3_cmd_opcode,
  output logic [5:0]   array3_cmd_set,
  output logic [3:0]   array3_cmd_way,
  output logic [2:0]   array3_cmd_beat,
  output logic         array3_cmd_write,
  output logic [127:0] array3_cmd_data,
  output logic [15:0]  array3_cmd_be,
  output logic [3:0]   array3_cmd_dest_valid,
  output logic [31:0]  array3_cmd_dest_source,
  output logic [11:0]  array3_cmd_dest_beat,
  output logic [24:0]  array3_cmd_tag,
  output logic [3:0]   array3_cmd_sectors,
  input  logic         array3_cmd_credit,
  input  logic         array3_evict_done,

  // Bank 0 next level
  output logic         next0_miss_valid,
  input  logic         next0_miss_ready,
  output logic [32:0]  next0_miss_line,
  output logic [1:0]   next0_miss_sector,
  output logic [3:0]   next0_miss_entry,
  input  logic         next0_fill_valid,
  output logic         next0_fill_ready,
  input  logic [3:0]   next0_fill_entry,
  input  logic [2:0]   next0_fill_beat,
  input  logic [127:0] next0_fill_data,

  // Bank 1 next level
  output logic         next1_miss_valid,
  input  logic         next1_miss_ready,
  output logic [32:0]  next1_miss_line,
  output logic [1:0]   next1_miss_sector,
  output logic [3:0]   next1_miss_entry,
  input  logic         next1_fill_valid,
  output logic         next1_fill_ready,
  input  logic [3:0]   next1_fill_entry,
  input  logic [2:0]   next1_fill_beat,
  input  logic [127:0] next1_fill_data,

  // Bank 2 next level
  output logic         next2_miss_valid,
  input  logic         next2_miss_ready,
  output logic [32:0]  next2_miss_line,
  output logic [1:0]   next2_miss_sector,
  output logic [3:0]   next2_miss_entry,
  input  logic         next2_fill_valid,
  output logic         next2_fill_ready,
  input  logic [3:0]   next2_fill_entry,
  input  logic [2:0]   next2_fill_beat,
  input  logic [127:0] next2_fill_data,

  // Bank 3 next level
  output logic         next3_miss_valid,
  input  logic         next3_miss_ready,
  output logic [32:0]  next3_miss_line,
  output logic [1:0]   next3_miss_sector,
  output logic [3:0]   next3_miss_entry,
  input  logic         next3_fill_valid,
  output logic         next3_fill_ready,
  input  logic [3:0]   next3_fill_entry,
  input  logic [2:0]   next3_fill_beat,
  input  logic [127:0] next3_fill_data

);

  // Reset pipeline: pin and spine stages, then the south region's last stage
  logic pin_reset_n;
  logic trunk_reset_n;
  logic reset_n;

  l2c_port_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pin_n(pin_reset_n),
    .trunk_n(trunk_reset_n),
    .reset_n(reset_n)
  );

  // Network request ports
  logic [PORTS-1:0]                req_valid;
  logic [PORTS-1:0]                req_ready;
  logic [PORTS-1:0][HEADER_W-1:0]  req_header;
  logic [PORTS-1:0][DATA_W-1:0]    req_data;
  logic [PORTS-1:0][BE_W-1:0]      req_be;
  logic [PORTS-1:0]                req_credit;
  logic [PORTS-1:0]                ack_valid;
  logic [PORTS-1:0][SOURCE_W-1:0]  ack_source;

  assign req_valid[0] = net0_req_valid;
  assign req_header[0] = net0_req_header;
  assign req_data[0] = net0_req_data;
  assign req_be[0] = net0_req_be;
  assign net0_req_ready = req_ready[0];
  assign net0_req_credit = req_credit[0];
  assign net0_ack_valid = ack_valid[0];
  assign net0_ack_source = ack_source[0];

  assign req_valid[1] = net1_req_valid;
  assign req_header[1] = net1_req_header;
  assign req_data[1] = net1_req_data;
  assign req_be[1] = net1_req_be;
  assign net1_req_ready = req_ready[1];
  assign net1_req_credit = req_credit[1];
  assign net1_ack_valid = ack_valid[1];
  assign net1_ack_source = ack_source[1];

  assign req_valid[2] = net2_req_valid;
  assign req_header[2] = net2_req_header;
  assign req_data[2] = net2_req_data;
  assign req_be[2] = net2_req_be;
  assign net2_req_ready = req_ready[2];
  assign net2_req_credit = req_credit[2];
  assign net2_ack_valid = ack_valid[2];
  assign net2_ack_source = ack_source[2];

  assign req_valid[3] = net3_req_valid;
  assign req_header[3] = net3_req_header;
  assign req_data[3] = net3_req_data;
  assign req_be[3] = net3_req_be;
  assign net3_req_ready = req_ready[3];
  assign net3_req_credit = req_credit[3];
  assign net3_ack_valid = ack_valid[3];
  assign net3_ack_source = ack_source[3];

  // Walk status from every bank
  logic [BANKS-1:0] init_done;
  logic             walk_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_done <= 1'b0;
    end else begin
      walk_done <= &init_done;
    end
  end

  // Ingress FIFOs
  logic [PORTS-1:0]               accepted;
  logic [PORTS-1:0]               head_valid;
  logic [PORTS-1:0][HEADER_W-1:0] head_header;
  logic [PORTS-1:0][DATA_W-1:0]   head_data;
  logic [PORTS-1:0][BE_W-1:0]     head_be;
  logic [PORTS-1:0]               head_taken;

  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    l2c_port_ingress u_ingress (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .open(walk_done),
      .req_valid(req_valid[port]),
      .req_ready(req_ready[port]),
      .req_header(req_header[port]),
      .req_data(req_data[port]),
      .req_be(req_be[port]),
      .req_credit(req_credit[port]),
      .accepted(accepted[port]),
      .head_valid(head_valid[port]),
      .head_header(head_header[port]),
      .head_data(head_data[port]),
      .head_be(head_be[port]),
      .head_taken(head_taken[port])
    );
  end

  // Coalescer
  logic                              coalesce;
  logic [PORTS-1:0][1:0]             slot_op;
  logic [PORTS-1:0][SOURCE_W-1:0]    slot_source;
  logic [PORTS-1:0][LINE_W-1:0]      slot_line;
  logic [PORTS-1:0][BEAT_W-1:0]      slot_beat;
  logic [PORTS-1:0][DATA_W-1:0]      slot_data;
  logic [PORTS-1:0][BANKS-1:0]       slot_bank;
  logic [PORTS-1:0]                  leader;
  logic [PORTS-1:0][PORTS-1:0]       member;
  logic [PORTS-1:0][BE_W-1:0]        winner_be;
  logic [PORTS-1:0]                  pop;

  l2c_coalescer u_coalescer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .coalesce(coalesce),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_data(head_data),
    .head_be(head_be),
    .head_taken(head_taken),
    .slot_op(slot_op),
    .slot_source(slot_source),
    .slot_line(slot_line),
    .slot_beat(slot_beat),
    .slot_data(slot_data),
    .slot_bank(slot_bank),
    .leader(leader),
    .member(member),
    .winner_be(winner_be),
    .pop(pop)
  );

  // Crossbar and south lane registers (E3)
  logic [BANKS-1:0]                       credit_return;
  logic [BANKS-1:0]                       lane_valid;
  logic [BANKS-1:0][LINE_W-1:0]           lane_line;
  logic [BANKS-1:0][PORTS-1:0]            lane_member_valid;
  logic [BANKS-1:0][2*PORTS-1:0]          lane_member_op;
  logic [BANKS-1:0][SOURCE_W*PORTS-1:0]   lane_member_source;
  logic [BANKS-1:0][BEAT_W*PORTS-1:0]     lane_member_beat;
  logic [BANKS-1:0][DATA_W-1:0]           lane_data;
  logic [BANKS-1:0][BE_W-1:0]             lane_be;

  l2c_crossbar u_crossbar (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot_op(slot_op),
    .slot_source(slot_source),
    .slot_line(slot_line),
    .slot_beat(slot_beat),
    .slot_data(slot_data),
    .slot_bank(slot_bank),
    .leader(leader),
    .member(member),
    .winner_be(winner_be),
    .pop(pop),
    .credit_return(credit_return),
    .lane_valid(lane_valid),
    .lane_line(lane_line),
    .lane_member_valid(lane_member_valid),
    .lane_member_op(lane_member_op),
    .lane_member_source(lane_member_source),
    .lane_member_beat(lane_member_beat),
    .lane_data(lane_data),
    .lane_be(lane_be)
  );

  // Bank-side buses
  logic [BANKS-1:0]                       xbar_valid;
  logic [BANKS-1:0][LINE_W-1:0]           xbar_line;
  logic [BANKS-1:0][PORTS-1:0]            xbar_member_valid;
  logic [BANKS-1:0][2*PORTS-1:0]          xbar_member_op;
  logic [BANKS-1:0][SOURCE_W*PORTS-1:0]   xbar_member_source;
  logic [BANKS-1:0][BEAT_W*PORTS-1:0]     xbar_member_beat;
  logic [BANKS-1:0][DATA_W-1:0]           xbar_data;
  logic [BANKS-1:0][BE_W-1:0]             xbar_be;
  logic [BANKS-1:0]                       bank_init_done;
  logic [BANKS-1:0]                       bank_xbar_credit;
  logic [BANKS-1:0][PORTS-1:0]            bank_ack_valid;
  logic [BANKS-1:0][SOURCE_W*PORTS-1:0]   bank_ack_source;
  logic [BANKS-1:0][PORTS-1:0]            bank_ack_credit;
  logic [BANKS-1:0][PORTS-1:0]            return_ack_valid;
  logic [BANKS-1:0][SOURCE_W*PORTS-1:0]   return_ack_source;
  logic [BANKS-1:0][PORTS-1:0]            return_ack_credit;

  // Feedthrough buses at each partition's pins
  logic [BANKS-1:0][FT_NORTH_W-1:0]       ft_north_in;
  logic [BANKS-1:0][FT_NORTH_W-1:0]       ft_north_out;
  logic [BANKS-1:0][FT_SOUTH_W-1:0]       ft_south_in;
  logic [BANKS-1:0][FT_SOUTH_W-1:0]       ft_south_out;

  // Next-level buses at the north region's registers
  logic [BANKS-1:0]                       slice_miss_valid;
  logic [BANKS-1:0]                       slice_miss_ready;
  logic [BANKS-1:0][LINE_W-1:0]           slice_miss_line;
  logic [BANKS-1:0][1:0]                  slice_miss_sector;
  logic [BANKS-1:0][ENTRY_W-1:0]          slice_miss_entry;
  logic [BANKS-1:0]                       slice_fill_valid;
  logic [BANKS-1:0]                       slice_fill_ready;
  logic [BANKS-1:0][ENTRY_W-1:0]          slice_fill_entry;
  logic [BANKS-1:0][BEAT_W-1:0]           slice_fill_beat;
  logic [BANKS-1:0][DATA_W-1:0]           slice_fill_data;

  // Next-level buses at each partition's pins
  logic [BANKS-1:0]                       bank_miss_valid;
  logic [BANKS-1:0]                       bank_miss_ready;
  logic [BANKS-1:0][LINE_W-1:0]           bank_miss_line;
  logic [BANKS-1:0][1:0]                  bank_miss_sector;
  logic [BANKS-1:0][ENTRY_W-1:0]          bank_miss_entry;
  logic [BANKS-1:0]                       bank_fill_valid;
  logic [BANKS-1:0]                       bank_fill_ready;
  logic [BANKS-1:0][ENTRY_W-1:0]          bank_fill_entry;
  logic [BANKS-1:0][BEAT_W-1:0]           bank_fill_beat;
  logic [BANKS-1:0][DATA_W-1:0]           bank_fill_data;

  logic [BANKS-1:0]                       region_reset_n;
  logic [BANKS-1:0]                       bank_reset_n;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_link
    // Region stage of the reset: south region for the near banks, middle
    // channel for the far ones. It feeds the partition's last stage, the
    // bank's outer strip and, from the middle channel, the north region.
    l2c_port_reset_stage u_reset (
      .clk(clk),
      .reset_in_n(trunk_reset_n),
      .reset_n(region_reset_n[bank])
    );

    // Drive the partition's reset pin from a stage of its own
    l2c_port_reset_stage u_bank_reset (
      .clk(clk),
      .reset_in_n(region_reset_n[bank]),
      .reset_n(bank_reset_n[bank])
    );
  end

  // Each column holds a near bank (0 west, 2 east) above the south region and
  // a far bank (1 and 3) above it. The near bank takes its group straight
  // from its south lane register (E3). The far bank's group and ack credits
  // run through the near bank's north-going feedthrough, and its acks,
  // crossbar credit and walk status come back through the near bank's
  // south-going one, so that the far bank is reached from the south region in
  // one cycle. The near bank's next-level miss runs through the far bank's
  // north-going feedthrough to the north region, and its fill back through
  // the far bank's south-going one. Unused feedthrough inputs are tied low
  // and unused outputs are left open.
  for (genvar column = 0; column < 2; column++) begin : g_column
    localparam int NEAR = 2 * column;
    localparam int FAR = 2 * column + 1;

    // Near bank, from the south region
    assign xbar_valid[NEAR] = lane_valid[NEAR];
    assign xbar_line[NEAR] = lane_line[NEAR];
    assign xbar_member_valid[NEAR] = lane_member_valid[NEAR];
    assign xbar_member_op[NEAR] = lane_member_op[NEAR];
    assign xbar_member_source[NEAR] = lane_member_source[NEAR];
    assign xbar_member_beat[NEAR] = lane_member_beat[NEAR];
    assign xbar_data[NEAR] = lane_data[NEAR];
    assign xbar_be[NEAR] = lane_be[NEAR];
    assign init_done[NEAR] = bank_init_done[NEAR];
    assign credit_return[NEAR] = bank_xbar_credit[NEAR];
    assign return_ack_valid[NEAR] = bank_ack_valid[NEAR];
    assign return_ack_source[NEAR] = bank_ack_source[NEAR];
    assign bank_ack_credit[NEAR] = return_ack_credit[NEAR];

    // Far bank's group and ack credits, north through the near bank
    assign ft_north_in[NEAR] = {return_ack_credit[FAR], lane_be[FAR], lane_data[FAR],
                                lane_member_beat[FAR], lane_member_source[FAR],
                                lane_member_op[FAR], lane_member_valid[FAR], lane_line[FAR],
                                lane_valid[FAR]};
    assign {bank_ack_credit[FAR], xbar_be[FAR], xbar_data[FAR], xbar_member_beat[FAR],
            xbar_member_source[FAR], xbar_member_op[FAR], xbar_member_valid[FAR],
            xbar_line[FAR], xbar_valid[FAR]} = ft_north_out[NEAR];

    // Far bank's acks, crossbar credit and walk status, south through the near bank
    assign ft_south_in[NEAR] = {(FT_SOUTH_W - ACK_BITS)'(0), bank_init_done[FAR],
                                bank_xbar_credit[FAR], bank_ack_source[FAR],
                                bank_ack_valid[FAR]};
    assign {init_done[FAR], credit_return[FAR], return_ack_source[FAR],
            return_ack_valid[FAR]} = ft_south_out[NEAR][ACK_BITS-1:0];

    // Far bank's own next level, straight to the north region
    assign slice_miss_valid[FAR] = bank_miss_valid[FAR];
    assign slice_miss_line[FAR] = bank_miss_line[FAR];
    assign slice_miss_sector[FAR] = bank_miss_sector[FAR];
    assign slice_miss_entry[FAR] = bank_miss_entry[FAR];
    assign bank_miss_ready[FAR] = slice_miss_ready[FAR];
    assign bank_fill_valid[FAR] = slice_fill_valid[FAR];
    assign bank_fill_entry[FAR] = slice_fill_entry[FAR];
    assign bank_fill_beat[FAR] = slice_fill_beat[FAR];
    assign bank_fill_data[FAR] = slice_fill_data[FAR];
    assign slice_fill_ready[FAR] = bank_fill_ready[FAR];

    // Near bank's miss and fill ready, north through the far bank
    assign ft_north_in[FAR] = {(FT_NORTH_W - MISS_BITS)'(0), bank_fill_ready[NEAR],
                               bank_miss_entry[NEAR], bank_miss_sector[NEAR],
                               bank_miss_line[NEAR], bank_miss_valid[NEAR]};
    assign {slice_fill_ready[NEAR], slice_miss_entry[NEAR], slice_miss_sector[NEAR],
            slice_miss_line[NEAR], slice_miss_valid[NEAR]} = ft_north_out[FAR][MISS_BITS-1:0];

    // Near bank's fill and miss ready, south through the far bank
    assign ft_south_in[FAR] = {slice_miss_ready[NEAR], slice_fill_data[NEAR],
                               slice_fill_beat[NEAR], slice_fill_entry[NEAR],
                               slice_fill_valid[NEAR]};
    assign {bank_miss_ready[NEAR], bank_fill_data[NEAR], bank_fill_beat[NEAR],
            bank_fill_entry[NEAR], bank_fill_valid[NEAR]} = ft_south_out[FAR];

    // Feedthrough outputs that this column leaves open
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_feedthrough;
    assign unused_feedthrough = ^{ft_south_out[NEAR][FT_SOUTH_W-1:ACK_BITS],
                                  ft_north_out[FAR][FT_NORTH_W-1:MISS_BITS]};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // Ack queues, one per network port
  for (genvar port = 0; port < PORTS; port++) begin : g_ack
    logic [BANKS-1:0]               queue_valid;
    logic [BANKS-1:0][SOURCE_W-1:0] queue_source;
    logic [BANKS-1:0]               queue_credit;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_from_bank
      assign queue_valid[bank] = return_ack_valid[bank][port];
      assign queue_source[bank] = return_ack_source[bank][SOURCE_W*port +: SOURCE_W];
      assign return_ack_credit[bank][port] = queue_credit[bank];
    end

    l2c_port_ack_queue u_ack_queue (
      .clk(clk),
      .reset_n(reset_n),
      .in_valid(queue_valid),
      .in_source(queue_source),
      .in_credit(queue_credit),
      .ack_valid(ack_valid[port]),
      .ack_source(ack_source[port])
    );
  end

  // AHB-Lite registers, reset from the pin's stage: from H1 they take an
  // address phase and hold its data phase until the walk ends
  l2c_port_ahb u_ahb (
    .clk(clk),
    .reset_n(pin_reset_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .walk_done(walk_done),
    .requests(accepted),
    .groups(lane_valid),
    .acks(ack_valid),
    .coalesce(coalesce)
  );

  // Scan chains: top flops, then bank0, bank1, bank3 and bank2
  logic [BANKS-1:0][7:0] bank_scan_in;
  logic [BANKS-1:0][7:0] bank_scan_out;

  assign bank_scan_in[0] = scan_in;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    l2c_lockup_latch u_lockup_bank0 (
      .clk(clk),
      .d(bank_scan_out[0][chain]),
      .q(bank_scan_in[1][chain])
    );

    l2c_lockup_latch u_lockup_bank1 (
      .clk(clk),
      .d(bank_scan_out[1][chain]),
      .q(bank_scan_in[3][chain])
    );

    l2c_lockup_latch u_lockup_bank3 (
      .clk(clk),
      .d(bank_scan_out[3][chain]),
      .q(bank_scan_in[2][chain])
    );

    l2c_lockup_latch u_lockup_bank2 (
      .clk(clk),
      .d(bank_scan_out[2][chain]),
      .q(scan_out[chain])
    );
  end

  // Bank 0
  logic         bank0_cmd_valid;
  logic [1:0]   bank0_cmd_opcode;
  logic [5:0]   bank0_cmd_set;
  logic [3:0]   bank0_cmd_way;
  logic [2:0]   bank0_cmd_beat;
  logic         bank0_cmd_write;
  logic [127:0] bank0_cmd_data;
  logic [15:0]  bank0_cmd_be;
  logic [3:0]   bank0_cmd_dest_valid;
  logic [31:0]  bank0_cmd_dest_source;
  logic [11:0]  bank0_cmd_dest_beat;
  logic [24:0]  bank0_cmd_tag;
  logic [3:0]   bank0_cmd_sectors;
  logic         bank0_cmd_credit;
  logic         bank0_evict_done;

  l2c_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .init_done(bank_init_done[0]),
    .xbar_valid(xbar_valid[0]),
    .xbar_line(xbar_line[0]),
    .xbar_member_valid(xbar_member_valid[0]),
    .xbar_member_op(xbar_member_op[0]),
    .xbar_member_source(xbar_member_source[0]),
    .xbar_member_beat(xbar_member_beat[0]),
    .xbar_data(xbar_data[0]),
    .xbar_be(xbar_be[0]),
    .xbar_credit(bank_xbar_credit[0]),
    .ack_valid(bank_ack_valid[0]),
    .ack_source(bank_ack_source[0]),
    .ack_credit(bank_ack_credit[0]),
    .array_cmd_valid(bank0_cmd_valid),
    .array_cmd_opcode(bank0_cmd_opcode),
    .array_cmd_set(bank0_cmd_set),
    .array_cmd_way(bank0_cmd_way),
    .array_cmd_beat(bank0_cmd_beat),
    .array_cmd_write(bank0_cmd_write),
    .array_cmd_data(bank0_cmd_data),
    .array_cmd_be(bank0_cmd_be),
    .array_cmd_dest_valid(bank0_cmd_dest_valid),
    .array_cmd_dest_source(bank0_cmd_dest_source),
    .array_cmd_dest_beat(bank0_cmd_dest_beat),
    .array_cmd_tag(bank0_cmd_tag),
    .array_cmd_sectors(bank0_cmd_sectors),
    .array_cmd_credit(bank0_cmd_credit),
    .array_evict_done(bank0_evict_done),
    .next_miss_valid(bank_miss_valid[0]),
    .next_miss_ready(bank_miss_ready[0]),
    .next_miss_line(bank_miss_line[0]),
    .next_miss_sector(bank_miss_sector[0]),
    .next_miss_entry(bank_miss_entry[0]),
    .next_fill_valid(bank_fill_valid[0]),
    .next_fill_ready(bank_fill_ready[0]),
    .next_fill_entry(bank_fill_entry[0]),
    .next_fill_beat(bank_fill_beat[0]),
    .next_fill_data(bank_fill_data[0]),
    .ft_north_in(ft_north_in[0]),
    .ft_north_out(ft_north_out[0]),
    .ft_south_in(ft_south_in[0]),
    .ft_south_out(ft_south_out[0])
  );

  l2c_port_array u_array0 (
    .clk(clk),
    .region_reset_n(region_reset_n[0]),
    .scan_en(scan_en),
    .bank_cmd_valid(bank0_cmd_valid),
    .bank_cmd_opcode(bank0_cmd_opcode),
    .bank_cmd_set(bank0_cmd_set),
    .bank_cmd_way(bank0_cmd_way),
    .bank_cmd_beat(bank0_cmd_beat),
    .bank_cmd_write(bank0_cmd_write),
    .bank_cmd_data(bank0_cmd_data),
    .bank_cmd_be(bank0_cmd_be),
    .bank_cmd_dest_valid(bank0_cmd_dest_valid),
    .bank_cmd_dest_source(bank0_cmd_dest_source),
    .bank_cmd_dest_beat(bank0_cmd_dest_beat),
    .bank_cmd_tag(bank0_cmd_tag),
    .bank_cmd_sectors(bank0_cmd_sectors),
    .bank_cmd_credit(bank0_cmd_credit),
    .bank_evict_done(bank0_evict_done),
    .cmd_valid(array0_cmd_valid),
    .cmd_opcode(array0_cmd_opcode),
    .cmd_set(array0_cmd_set),
    .cmd_way(array0_cmd_way),
    .cmd_beat(array0_cmd_beat),
    .cmd_write(array0_cmd_write),
    .cmd_data(array0_cmd_data),
    .cmd_be(array0_cmd_be),
    .cmd_dest_valid(array0_cmd_dest_valid),
    .cmd_dest_source(array0_cmd_dest_source),
    .cmd_dest_beat(array0_cmd_dest_beat),
    .cmd_tag(array0_cmd_tag),
    .cmd_sectors(array0_cmd_sectors),
    .cmd_credit(array0_cmd_credit),
    .evict_done(array0_evict_done)
  );

  l2c_port_next u_next0 (
    .clk(clk),
    .region_reset_n(region_reset_n[1]),
    .scan_en(scan_en),
    .open(walk_done),
    .bank_miss_valid(slice_miss_valid[0]),
    .bank_miss_ready(slice_miss_ready[0]),
    .bank_miss_line(slice_miss_line[0]),
    .bank_miss_sector(slice_miss_sector[0]),
    .bank_miss_entry(slice_miss_entry[0]),
    .bank_fill_valid(slice_fill_valid[0]),
    .bank_fill_ready(slice_fill_ready[0]),
    .bank_fill_entry(slice_fill_entry[0]),
    .bank_fill_beat(slice_fill_beat[0]),
    .bank_fill_data(slice_fill_data[0]),
    .miss_valid(next0_miss_valid),
    .miss_ready(next0_miss_ready),
    .miss_line(next0_miss_line),
    .miss_sector(next0_miss_sector),
    .miss_entry(next0_miss_entry),
    .fill_valid(next0_fill_valid),
    .fill_ready(next0_fill_ready),
    .fill_entry(next0_fill_entry),
    .fill_beat(next0_fill_beat),
    .fill_data(next0_fill_data)
  );

  // Bank 1
  logic         bank1_cmd_valid;
  logic [1:0]   bank1_cmd_opcode;
  logic [5:0]   bank1_cmd_set;
  logic [3:0]   bank1_cmd_way;
  logic [2:0]   bank1_cmd_beat;
  logic         bank1_cmd_write;
  logic [127:0] bank1_cmd_data;
  logic [15:0]  bank1_cmd_be;
  logic [3:0]   bank1_cmd_dest_valid;
  logic [31:0]  bank1_cmd_dest_source;
  logic [11:0]  bank1_cmd_dest_beat;
  logic [24:0]  bank1_cmd_tag;
  logic [3:0]   bank1_cmd_sectors;
  logic         bank1_cmd_credit;
  logic         bank1_evict_done;

  l2c_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .init_done(bank_init_done[1]),
    .xbar_valid(xbar_valid[1]),
    .xbar_line(xbar_line[1]),
    .xbar_member_valid(xbar_member_valid[1]),
    .xbar_member_op(xbar_member_op[1]),
    .xbar_member_source(xbar_member_source[1]),
    .xbar_member_beat(xbar_member_beat[1]),
    .xbar_data(xbar_data[1]),
    .xbar_be(xbar_be[1]),
    .xbar_credit(bank_xbar_credit[1]),
    .ack_valid(bank_ack_valid[1]),
    .ack_source(bank_ack_source[1]),
    .ack_credit(bank_ack_credit[1]),
    .array_cmd_valid(bank1_cmd_valid),
    .array_cmd_opcode(bank1_cmd_opcode),
    .array_cmd_set(bank1_cmd_set),
    .array_cmd_way(bank1_cmd_way),
    .array_cmd_beat(bank1_cmd_beat),
    .array_cmd_write(bank1_cmd_write),
    .array_cmd_data(bank1_cmd_data),
    .array_cmd_be(bank1_cmd_be),
    .array_cmd_dest_valid(bank1_cmd_dest_valid),
    .array_cmd_dest_source(bank1_cmd_dest_source),
    .array_cmd_dest_beat(bank1_cmd_dest_beat),
    .array_cmd_tag(bank1_cmd_tag),
    .array_cmd_sectors(bank1_cmd_sectors),
    .array_cmd_credit(bank1_cmd_credit),
    .array_evict_done(bank1_evict_done),
    .next_miss_valid(bank_miss_valid[1]),
    .next_miss_ready(bank_miss_ready[1]),
    .next_miss_line(bank_miss_line[1]),
    .next_miss_sector(bank_miss_sector[1]),
    .next_miss_entry(bank_miss_entry[1]),
    .next_fill_valid(bank_fill_valid[1]),
    .next_fill_ready(bank_fill_ready[1]),
    .next_fill_entry(bank_fill_entry[1]),
    .next_fill_beat(bank_fill_beat[1]),
    .next_fill_data(bank_fill_data[1]),
    .ft_north_in(ft_north_in[1]),
    .ft_north_out(ft_north_out[1]),
    .ft_south_in(ft_south_in[1]),
    .ft_south_out(ft_south_out[1])
  );

  l2c_port_array u_array1 (
    .clk(clk),
    .region_reset_n(region_reset_n[1]),
    .scan_en(scan_en),
    .bank_cmd_valid(bank1_cmd_valid),
    .bank_cmd_opcode(bank1_cmd_opcode),
    .bank_cmd_set(bank1_cmd_set),
    .bank_cmd_way(bank1_cmd_way),
    .bank_cmd_beat(bank1_cmd_beat),
    .bank_cmd_write(bank1_cmd_write),
    .bank_cmd_data(bank1_cmd_data),
    .bank_cmd_be(bank1_cmd_be),
    .bank_cmd_dest_valid(bank1_cmd_dest_valid),
    .bank_cmd_dest_source(bank1_cmd_dest_source),
    .bank_cmd_dest_beat(bank1_cmd_dest_beat),
    .bank_cmd_tag(bank1_cmd_tag),
    .bank_cmd_sectors(bank1_cmd_sectors),
    .bank_cmd_credit(bank1_cmd_credit),
    .bank_evict_done(bank1_evict_done),
    .cmd_valid(array1_cmd_valid),
    .cmd_opcode(array1_cmd_opcode),
    .cmd_set(array1_cmd_set),
    .cmd_way(array1_cmd_way),
    .cmd_beat(array1_cmd_beat),
    .cmd_write(array1_cmd_write),
    .cmd_data(array1_cmd_data),
    .cmd_be(array1_cmd_be),
    .cmd_dest_valid(array1_cmd_dest_valid),
    .cmd_dest_source(array1_cmd_dest_source),
    .cmd_dest_beat(array1_cmd_dest_beat),
    .cmd_tag(array1_cmd_tag),
    .cmd_sectors(array1_cmd_sectors),
    .cmd_credit(array1_cmd_credit),
    .evict_done(array1_evict_done)
  );

  l2c_port_next u_next1 (
    .clk(clk),
    .region_reset_n(region_reset_n[1]),
    .scan_en(scan_en),
    .open(walk_done),
    .bank_miss_valid(slice_miss_valid[1]),
    .bank_miss_ready(slice_miss_ready[1]),
    .bank_miss_line(slice_miss_line[1]),
    .bank_miss_sector(slice_miss_sector[1]),
    .bank_miss_entry(slice_miss_entry[1]),
    .bank_fill_valid(slice_fill_valid[1]),
    .bank_fill_ready(slice_fill_ready[1]),
    .bank_fill_entry(slice_fill_entry[1]),
    .bank_fill_beat(slice_fill_beat[1]),
    .bank_fill_data(slice_fill_data[1]),
    .miss_valid(next1_miss_valid),
    .miss_ready(next1_miss_ready),
    .miss_line(next1_miss_line),
    .miss_sector(next1_miss_sector),
    .miss_entry(next1_miss_entry),
    .fill_valid(next1_fill_valid),
    .fill_ready(next1_fill_ready),
    .fill_entry(next1_fill_entry),
    .fill_beat(next1_fill_beat),
    .fill_data(next1_fill_data)
  );

  // Bank 2
  logic         bank2_cmd_valid;
  logic [1:0]   bank2_cmd_opcode;
  logic [5:0]   bank2_cmd_set;
  logic [3:0]   bank2_cmd_way;
  logic [2:0]   bank2_cmd_beat;
  logic         bank2_cmd_write;
  logic [127:0] bank2_cmd_data;
  logic [15:0]  bank2_cmd_be;
  logic [3:0]   bank2_cmd_dest_valid;
  logic [31:0]  bank2_cmd_dest_source;
  logic [11:0]  bank2_cmd_dest_beat;
  logic [24:0]  bank2_cmd_tag;
  logic [3:0]   bank2_cmd_sectors;
  logic         bank2_cmd_credit;
  logic         bank2_evict_done;

  l2c_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .init_done(bank_init_done[2]),
    .xbar_valid(xbar_valid[2]),
    .xbar_line(xbar_line[2]),
    .xbar_member_valid(xbar_member_valid[2]),
    .xbar_member_op(xbar_member_op[2]),
    .xbar_member_source(xbar_member_source[2]),
    .xbar_member_beat(xbar_member_beat[2]),
    .xbar_data(xbar_data[2]),
    .xbar_be(xbar_be[2]),
    .xbar_credit(bank_xbar_credit[2]),
    .ack_valid(bank_ack_valid[2]),
    .ack_source(bank_ack_source[2]),
    .ack_credit(bank_ack_credit[2]),
    .array_cmd_valid(bank2_cmd_valid),
    .array_cmd_opcode(bank2_cmd_opcode),
    .array_cmd_set(bank2_cmd_set),
    .array_cmd_way(bank2_cmd_way),
    .array_cmd_beat(bank2_cmd_beat),
    .array_cmd_write(bank2_cmd_write),
    .array_cmd_data(bank2_cmd_data),
    .array_cmd_be(bank2_cmd_be),
    .array_cmd_dest_valid(bank2_cmd_dest_valid),
    .array_cmd_dest_source(bank2_cmd_dest_source),
    .array_cmd_dest_beat(bank2_cmd_dest_beat),
    .array_cmd_tag(bank2_cmd_tag),
    .array_cmd_sectors(bank2_cmd_sectors),
    .array_cmd_credit(bank2_cmd_credit),
    .array_evict_done(bank2_evict_done),
    .next_miss_valid(bank_miss_valid[2]),
    .next_miss_ready(bank_miss_ready[2]),
    .next_miss_line(bank_miss_line[2]),
    .next_miss_sector(bank_miss_sector[2]),
    .next_miss_entry(bank_miss_entry[2]),
    .next_fill_valid(bank_fill_valid[2]),
    .next_fill_ready(bank_fill_ready[2]),
    .next_fill_entry(bank_fill_entry[2]),
    .next_fill_beat(bank_fill_beat[2]),
    .next_fill_data(bank_fill_data[2]),
    .ft_north_in(ft_north_in[2]),
    .ft_north_out(ft_north_out[2]),
    .ft_south_in(ft_south_in[2]),
    .ft_south_out(ft_south_out[2])
  );

  l2c_port_array u_array2 (
    .clk(clk),
    .region_reset_n(region_reset_n[2]),
    .scan_en(scan_en),
    .bank_cmd_valid(bank2_cmd_valid),
    .bank_cmd_opcode(bank2_cmd_opcode),
    .bank_cmd_set(bank2_cmd_set),
    .bank_cmd_way(bank2_cmd_way),
    .bank_cmd_beat(bank2_cmd_beat),
    .bank_cmd_write(bank2_cmd_write),
    .bank_cmd_data(bank2_cmd_data),
    .bank_cmd_be(bank2_cmd_be),
    .bank_cmd_dest_valid(bank2_cmd_dest_valid),
    .bank_cmd_dest_source(bank2_cmd_dest_source),
    .bank_cmd_dest_beat(bank2_cmd_dest_beat),
    .bank_cmd_tag(bank2_cmd_tag),
    .bank_cmd_sectors(bank2_cmd_sectors),
    .bank_cmd_credit(bank2_cmd_credit),
    .bank_evict_done(bank2_evict_done),
    .cmd_valid(array2_cmd_valid),
    .cmd_opcode(array2_cmd_opcode),
    .cmd_set(array2_cmd_set),
    .cmd_way(array2_cmd_way),
    .cmd_beat(array2_cmd_beat),
    .cmd_write(array2_cmd_write),
    .cmd_data(array2_cmd_data),
    .cmd_be(array2_cmd_be),
    .cmd_dest_valid(array2_cmd_dest_valid),
    .cmd_dest_source(array2_cmd_dest_source),
    .cmd_dest_beat(array2_cmd_dest_beat),
    .cmd_tag(array2_cmd_tag),
    .cmd_sectors(array2_cmd_sectors),
    .cmd_credit(array2_cmd_credit),
    .evict_done(array2_evict_done)
  );

  l2c_port_next u_next2 (
    .clk(clk),
    .region_reset_n(region_reset_n[3]),
    .scan_en(scan_en),
    .open(walk_done),
    .bank_miss_valid(slice_miss_valid[2]),
    .bank_miss_ready(slice_miss_ready[2]),
    .bank_miss_line(slice_miss_line[2]),
    .bank_miss_sector(slice_miss_sector[2]),
    .bank_miss_entry(slice_miss_entry[2]),
    .bank_fill_valid(slice_fill_valid[2]),
    .bank_fill_ready(slice_fill_ready[2]),
    .bank_fill_entry(slice_fill_entry[2]),
    .bank_fill_beat(slice_fill_beat[2]),
    .bank_fill_data(slice_fill_data[2]),
    .miss_valid(next2_miss_valid),
    .miss_ready(next2_miss_ready),
    .miss_line(next2_miss_line),
    .miss_sector(next2_miss_sector),
    .miss_entry(next2_miss_entry),
    .fill_valid(next2_fill_valid),
    .fill_ready(next2_fill_ready),
    .fill_entry(next2_fill_entry),
    .fill_beat(next2_fill_beat),
    .fill_data(next2_fill_data)
  );

  // Bank 3
  logic         bank3_cmd_valid;
  logic [1:0]   bank3_cmd_opcode;
  logic [5:0]   bank3_cmd_set;
  logic [3:0]   bank3_cmd_way;
  logic [2:0]   bank3_cmd_beat;
  logic         bank3_cmd_write;
  logic [127:0] bank3_cmd_data;
  logic [15:0]  bank3_cmd_be;
  logic [3:0]   bank3_cmd_dest_valid;
  logic [31:0]  bank3_cmd_dest_source;
  logic [11:0]  bank3_cmd_dest_beat;
  logic [24:0]  bank3_cmd_tag;
  logic [3:0]   bank3_cmd_sectors;
  logic         bank3_cmd_credit;
  logic         bank3_evict_done;

  l2c_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .init_done(bank_init_done[3]),
    .xbar_valid(xbar_valid[3]),
    .xbar_line(xbar_line[3]),
    .xbar_member_valid(xbar_member_valid[3]),
    .xbar_member_op(xbar_member_op[3]),
    .xbar_member_source(xbar_member_source[3]),
    .xbar_member_beat(xbar_member_beat[3]),
    .xbar_data(xbar_data[3]),
    .xbar_be(xbar_be[3]),
    .xbar_credit(bank_xbar_credit[3]),
    .ack_valid(bank_ack_valid[3]),
    .ack_source(bank_ack_source[3]),
    .ack_credit(bank_ack_credit[3]),
    .array_cmd_valid(bank3_cmd_valid),
    .array_cmd_opcode(bank3_cmd_opcode),
    .array_cmd_set(bank3_cmd_set),
    .array_cmd_way(bank3_cmd_way),
    .array_cmd_beat(bank3_cmd_beat),
    .array_cmd_write(bank3_cmd_write),
    .array_cmd_data(bank3_cmd_data),
    .array_cmd_be(bank3_cmd_be),
    .array_cmd_dest_valid(bank3_cmd_dest_valid),
    .array_cmd_dest_source(bank3_cmd_dest_source),
    .array_cmd_dest_beat(bank3_cmd_dest_beat),
    .array_cmd_tag(bank3_cmd_tag),
    .array_cmd_sectors(bank3_cmd_sectors),
    .array_cmd_credit(bank3_cmd_credit),
    .array_evict_done(bank3_evict_done),
    .next_miss_valid(bank_miss_valid[3]),
    .next_miss_ready(bank_miss_ready[3]),
    .next_miss_line(bank_miss_line[3]),
    .next_miss_sector(bank_miss_sector[3]),
    .next_miss_entry(bank_miss_entry[3]),
    .next_fill_valid(bank_fill_valid[3]),
    .next_fill_ready(bank_fill_ready[3]),
    .next_fill_entry(bank_fill_entry[3]),
    .next_fill_beat(bank_fill_beat[3]),
    .next_fill_data(bank_fill_data[3]),
    .ft_north_in(ft_north_in[3]),
    .ft_north_out(ft_north_out[3]),
    .ft_south_in(ft_south_in[3]),
    .ft_south_out(ft_south_out[3])
  );

  l2c_port_array u_array3 (
    .clk(clk),
    .region_reset_n(region_reset_n[3]),
    .scan_en(scan_en),
    .bank_cmd_valid(bank3_cmd_valid),
    .bank_cmd_opcode(bank3_cmd_opcode),
    .bank_cmd_set(bank3_cmd_set),
    .bank_cmd_way(bank3_cmd_way),
    .bank_cmd_beat(bank3_cmd_beat),
    .bank_cmd_write(bank3_cmd_write),
    .bank_cmd_data(bank3_cmd_data),
    .bank_cmd_be(bank3_cmd_be),
    .bank_cmd_dest_valid(bank3_cmd_dest_valid),
    .bank_cmd_dest_source(bank3_cmd_dest_source),
    .bank_cmd_dest_beat(bank3_cmd_dest_beat),
    .bank_cmd_tag(bank3_cmd_tag),
    .bank_cmd_sectors(bank3_cmd_sectors),
    .bank_cmd_credit(bank3_cmd_credit),
    .bank_evict_done(bank3_evict_done),
    .cmd_valid(array3_cmd_valid),
    .cmd_opcode(array3_cmd_opcode),
    .cmd_set(array3_cmd_set),
    .cmd_way(array3_cmd_way),
    .cmd_beat(array3_cmd_beat),
    .cmd_write(array3_cmd_write),
    .cmd_data(array3_cmd_data),
    .cmd_be(array3_cmd_be),
    .cmd_dest_valid(array3_cmd_dest_valid),
    .cmd_dest_source(array3_cmd_dest_source),
    .cmd_dest_beat(array3_cmd_dest_beat),
    .cmd_tag(array3_cmd_tag),
    .cmd_sectors(array3_cmd_sectors),
    .cmd_credit(array3_cmd_credit),
    .evict_done(array3_evict_done)
  );

  l2c_port_next u_next3 (
    .clk(clk),
    .region_reset_n(region_reset_n[3]),
    .scan_en(scan_en),
    .open(walk_done),
    .bank_miss_valid(slice_miss_valid[3]),
    .bank_miss_ready(slice_miss_ready[3]),
    .bank_miss_line(slice_miss_line[3]),
    .bank_miss_sector(slice_miss_sector[3]),
    .bank_miss_entry(slice_miss_entry[3]),
    .bank_fill_valid(slice_fill_valid[3]),
    .bank_fill_ready(slice_fill_ready[3]),
    .bank_fill_entry(slice_fill_entry[3]),
    .bank_fill_beat(slice_fill_beat[3]),
    .bank_fill_data(slice_fill_data[3]),
    .miss_valid(next3_miss_valid),
    .miss_ready(next3_miss_ready),
    .miss_line(next3_miss_line),
    .miss_sector(next3_miss_sector),
    .miss_entry(next3_miss_entry),
    .fill_valid(next3_fill_valid),
    .fill_ready(next3_fill_ready),
    .fill_entry(next3_fill_entry),
    .fill_beat(next3_fill_beat),
    .fill_data(next3_fill_data)
  );

endmodule
