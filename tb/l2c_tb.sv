// Karaganda-L2C top-level testbench

module l2c_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2c_ref_pkg::*;

  // Limits of a run
  localparam int STALL_CYCLES = 4000;
  localparam int DRAIN_CYCLES = 40000;
  localparam int OPEN_CYCLES = 200;
  localparam int SHARE_WINDOW = 300;
  localparam realtime INPUT_DELAY = 0.1ns;

  logic clk = 0;
  logic rst_n = 0;
  logic [7:0] scan_out;
  real period_ns = 1.0;
  int seed = 1;
  longint cycle_limit = 400000;

  // Network
  logic         net_req_valid [PORTS];
  logic         net_req_ready [PORTS];
  logic [47:0]  net_req_header [PORTS];
  logic [127:0] net_req_data [PORTS];
  logic [15:0]  net_req_be [PORTS];
  logic [7:0]   net_req_flags [PORTS];
  logic         net_req_credit [PORTS];
  logic         net_ack_valid [PORTS];
  logic [7:0]   net_ack_source [PORTS];

  // Registers
  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Data arrays
  logic         array_cmd_valid [BANKS];
  logic [1:0]   array_cmd_opcode [BANKS];
  logic [5:0]   array_cmd_set [BANKS];
  logic [3:0]   array_cmd_way [BANKS];
  logic [2:0]   array_cmd_beat [BANKS];
  logic         array_cmd_write [BANKS];
  logic [127:0] array_cmd_data [BANKS];
  logic [15:0]  array_cmd_be [BANKS];
  logic [3:0]   array_cmd_dest_valid [BANKS];
  logic [31:0]  array_cmd_dest_source [BANKS];
  logic [11:0]  array_cmd_dest_beat [BANKS];
  logic [24:0]  array_cmd_tag [BANKS];
  logic [3:0]   array_cmd_sectors [BANKS];
  logic         array_cmd_credit [BANKS];
  logic         array_evict_done [BANKS];

  // Next level
  logic         next_miss_valid [BANKS];
  logic         next_miss_ready [BANKS];
  logic [32:0]  next_miss_line [BANKS];
  logic [1:0]   next_miss_sector [BANKS];
  logic [3:0]   next_miss_entry [BANKS];
  logic         next_fill_valid [BANKS];
  logic         next_fill_ready [BANKS];
  logic [3:0]   next_fill_entry [BANKS];
  logic [2:0]   next_fill_beat [BANKS];
  logic [127:0] next_fill_data [BANKS];

  // The bus ready comes from this slave, or is held low while the master model stands in for another one
  logic ahb_other_stall;
  assign ahb_hready = ahb_hreadyout && !ahb_other_stall;

  // Inputs reach the block a little after the edge that the models drive them on, so that no
  // gated or buffered clock in a netlist can sample them in the cycle they change
  logic         dut_rst_n;
  logic         dut_net_req_valid [PORTS];
  logic [47:0]  dut_net_req_header [PORTS];
  logic [127:0] dut_net_req_data [PORTS];
  logic [15:0]  dut_net_req_be [PORTS];
  logic         dut_ahb_hsel;
  logic [7:0]   dut_ahb_haddr;
  logic [1:0]   dut_ahb_htrans;
  logic         dut_ahb_hwrite;
  logic [2:0]   dut_ahb_hsize;
  logic [31:0]  dut_ahb_hwdata;
  logic         dut_ahb_hready;
  logic         dut_array_cmd_credit [BANKS];
  logic         dut_array_evict_done [BANKS];
  logic         dut_next_miss_ready [BANKS];
  logic         dut_next_fill_valid [BANKS];
  logic [3:0]   dut_next_fill_entry [BANKS];
  logic [2:0]   dut_next_fill_beat [BANKS];
  logic [127:0] dut_next_fill_data [BANKS];

  assign #(INPUT_DELAY) dut_rst_n = rst_n;
  assign #(INPUT_DELAY) dut_ahb_hsel = ahb_hsel;
  assign #(INPUT_DELAY) dut_ahb_haddr = ahb_haddr;
  assign #(INPUT_DELAY) dut_ahb_htrans = ahb_htrans;
  assign #(INPUT_DELAY) dut_ahb_hwrite = ahb_hwrite;
  assign #(INPUT_DELAY) dut_ahb_hsize = ahb_hsize;
  assign #(INPUT_DELAY) dut_ahb_hwdata = ahb_hwdata;
  assign #(INPUT_DELAY) dut_ahb_hready = ahb_hready;

  for (genvar port = 0; port < PORTS; port++) begin : delay_net
    assign #(INPUT_DELAY) dut_net_req_valid[port] = net_req_valid[port];
    assign #(INPUT_DELAY) dut_net_req_header[port] = net_req_header[port];
    assign #(INPUT_DELAY) dut_net_req_data[port] = net_req_data[port];
    assign #(INPUT_DELAY) dut_net_req_be[port] = net_req_be[port];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : delay_bank
    assign #(INPUT_DELAY) dut_array_cmd_credit[bank] = array_cmd_credit[bank];
    assign #(INPUT_DELAY) dut_array_evict_done[bank] = array_evict_done[bank];
    assign #(INPUT_DELAY) dut_next_miss_ready[bank] = next_miss_ready[bank];
    assign #(INPUT_DELAY) dut_next_fill_valid[bank] = next_fill_valid[bank];
    assign #(INPUT_DELAY) dut_next_fill_entry[bank] = next_fill_entry[bank];
    assign #(INPUT_DELAY) dut_next_fill_beat[bank] = next_fill_beat[bank];
    assign #(INPUT_DELAY) dut_next_fill_data[bank] = next_fill_data[bank];
  end

  // Design
  l2c_port dut (
    .clk(clk),
    .rst_n(dut_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .net0_req_valid(dut_net_req_valid[0]),
    .net0_req_ready(net_req_ready[0]),
    .net0_req_header(dut_net_req_header[0]),
    .net0_req_data(dut_net_req_data[0]),
    .net0_req_be(dut_net_req_be[0]),
    .net0_req_credit(net_req_credit[0]),
    .net0_ack_valid(net_ack_valid[0]),
    .net0_ack_source(net_ack_source[0]),
    .net1_req_valid(dut_net_req_valid[1]),
    .net1_req_ready(net_req_ready[1]),
    .net1_req_header(dut_net_req_header[1]),
    .net1_req_data(dut_net_req_data[1]),
    .net1_req_be(dut_net_req_be[1]),
    .net1_req_credit(net_req_credit[1]),
    .net1_ack_valid(net_ack_valid[1]),
    .net1_ack_source(net_ack_source[1]),
    .net2_req_valid(dut_net_req_valid[2]),
    .net2_req_ready(net_req_ready[2]),
    .net2_req_header(dut_net_req_header[2]),
    .net2_req_data(dut_net_req_data[2]),
    .net2_req_be(dut_net_req_be[2]),
    .net2_req_credit(net_req_credit[2]),
    .net2_ack_valid(net_ack_valid[2]),
    .net2_ack_source(net_ack_source[2]),
    .net3_req_valid(dut_net_req_valid[3]),
    .net3_req_ready(net_req_ready[3]),
    .net3_req_header(dut_net_req_header[3]),
    .net3_req_data(dut_net_req_data[3]),
    .net3_req_be(dut_net_req_be[3]),
    .net3_req_credit(net_req_credit[3]),
    .net3_ack_valid(net_ack_valid[3]),
    .net3_ack_source(net_ack_source[3]),
    .ahb_hsel(dut_ahb_hsel),
    .ahb_haddr(dut_ahb_haddr),
    .ahb_htrans(dut_ahb_htrans),
    .ahb_hwrite(dut_ahb_hwrite),
    .ahb_hsize(dut_ahb_hsize),
    .ahb_hwdata(dut_ahb_hwdata),
    .ahb_hready(dut_ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .array0_cmd_valid(array_cmd_valid[0]),
    .array0_cmd_opcode(array_cmd_opcode[0]),
    .array0_cmd_set(array_cmd_set[0]),
    .array0_cmd_way(array_cmd_way[0]),
    .array0_cmd_beat(array_cmd_beat[0]),
    .array0_cmd_write(array_cmd_write[0]),
    .array0_cmd_data(array_cmd_data[0]),
    .array0_cmd_be(array_cmd_be[0]),
    .array0_cmd_dest_valid(array_cmd_dest_valid[0]),
    .array0_cmd_dest_source(array_cmd_dest_source[0]),
    .array0_cmd_dest_beat(array_cmd_dest_beat[0]),
    .array0_cmd_tag(array_cmd_tag[0]),
    .array0_cmd_sectors(array_cmd_sectors[0]),
    .array0_cmd_credit(dut_array_cmd_credit[0]),
    .array0_evict_done(dut_array_evict_done[0]),
    .array1_cmd_valid(array_cmd_valid[1]),
    .array1_cmd_opcode(array_cmd_opcode[1]),
    .array1_cmd_set(array_cmd_set[1]),
    .array1_cmd_way(array_cmd_way[1]),
    .array1_cmd_beat(array_cmd_beat[1]),
    .array1_cmd_write(array_cmd_write[1]),
    .array1_cmd_data(array_cmd_data[1]),
    .array1_cmd_be(array_cmd_be[1]),
    .array1_cmd_dest_valid(array_cmd_dest_valid[1]),
    .array1_cmd_dest_source(array_cmd_dest_source[1]),
    .array1_cmd_dest_beat(array_cmd_dest_beat[1]),
    .array1_cmd_tag(array_cmd_tag[1]),
    .array1_cmd_sectors(array_cmd_sectors[1]),
    .array1_cmd_credit(dut_array_cmd_credit[1]),
    .array1_evict_done(dut_array_evict_done[1]),
    .array2_cmd_valid(array_cmd_valid[2]),
    .array2_cmd_opcode(array_cmd_opcode[2]),
    .array2_cmd_set(array_cmd_set[2]),
    .array2_cmd_way(array_cmd_way[2]),
    .array2_cmd_beat(array_cmd_beat[2]),
    .array2_cmd_write(array_cmd_write[2]),
    .array2_cmd_data(array_cmd_data[2]),
    .array2_cmd_be(array_cmd_be[2]),
    .array2_cmd_dest_valid(array_cmd_dest_valid[2]),
    .array2_cmd_dest_source(array_cmd_dest_source[2]),
    .array2_cmd_dest_beat(array_cmd_dest_beat[2]),
    .array2_cmd_tag(array_cmd_tag[2]),
    .array2_cmd_sectors(array_cmd_sectors[2]),
    .array2_cmd_credit(dut_array_cmd_credit[2]),
    .array2_evict_done(dut_array_evict_done[2]),
    .array3_cmd_valid(array_cmd_valid[3]),
    .array3_cmd_opcode(array_cmd_opcode[3]),
    .array3_cmd_set(array_cmd_set[3]),
    .array3_cmd_way(array_cmd_way[3]),
    .array3_cmd_beat(array_cmd_beat[3]),
    .array3_cmd_write(array_cmd_write[3]),
    .array3_cmd_data(array_cmd_data[3]),
    .array3_cmd_be(array_cmd_be[3]),
    .array3_cmd_dest_valid(array_cmd_dest_valid[3]),
    .array3_cmd_dest_source(array_cmd_dest_source[3]),
    .array3_cmd_dest_beat(array_cmd_dest_beat[3]),
    .array3_cmd_tag(array_cmd_tag[3]),
    .array3_cmd_sectors(array_cmd_sectors[3]),
    .array3_cmd_credit(dut_array_cmd_credit[3]),
    .array3_evict_done(dut_array_evict_done[3]),
    .next0_miss_valid(next_miss_valid[0]),
    .next0_miss_ready(dut_next_miss_ready[0]),
    .next0_miss_line(next_miss_line[0]),
    .next0_miss_sector(next_miss_sector[0]),
    .next0_miss_entry(next_miss_entry[0]),
    .next0_fill_valid(dut_next_fill_valid[0]),
    .next0_fill_ready(next_fill_ready[0]),
    .next0_fill_entry(dut_next_fill_entry[0]),
    .next0_fill_beat(dut_next_fill_beat[0]),
    .next0_fill_data(dut_next_fill_data[0]),
    .next1_miss_valid(next_miss_valid[1]),
    .next1_miss_ready(dut_next_miss_ready[1]),
    .next1_miss_line(next_miss_line[1]),
    .next1_miss_sector(next_miss_sector[1]),
    .next1_miss_entry(next_miss_entry[1]),
    .next1_fill_valid(dut_next_fill_valid[1]),
    .next1_fill_ready(next_fill_ready[1]),
    .next1_fill_entry(dut_next_fill_entry[1]),
    .next1_fill_beat(dut_next_fill_beat[1]),
    .next1_fill_data(dut_next_fill_data[1]),
    .next2_miss_valid(next_miss_valid[2]),
    .next2_miss_ready(dut_next_miss_ready[2]),
    .next2_miss_line(next_miss_line[2]),
    .next2_miss_sector(next_miss_sector[2]),
    .next2_miss_entry(next_miss_entry[2]),
    .next2_fill_valid(dut_next_fill_valid[2]),
    .next2_fill_ready(next_fill_ready[2]),
    .next2_fill_entry(dut_next_fill_entry[2]),
    .next2_fill_beat(dut_next_fill_beat[2]),
    .next2_fill_data(dut_next_fill_data[2]),
    .next3_miss_valid(next_miss_valid[3]),
    .next3_miss_ready(dut_next_miss_ready[3]),
    .next3_miss_line(next_miss_line[3]),
    .next3_miss_sector(next_miss_sector[3]),
    .next3_miss_entry(next_miss_entry[3]),
    .next3_fill_valid(dut_next_fill_valid[3]),
    .next3_fill_ready(next_fill_ready[3]),
    .next3_fill_entry(dut_next_fill_entry[3]),
    .next3_fill_beat(dut_next_fill_beat[3]),
    .next3_fill_data(dut_next_fill_data[3])
  );

  // Models
  for (genvar port = 0; port < PORTS; port++) begin : sender
    l2c_tb_sender u_sender (
      .clk(clk),
      .rst_n(rst_n),
      .index(port),
      .req_valid(net_req_valid[port]),
      .req_ready(net_req_ready[port]),
      .req_header(net_req_header[port]),
      .req_data(net_req_data[port]),
      .req_be(net_req_be[port]),
      .req_flags(net_req_flags[port]),
      .req_credit(net_req_credit[port])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : memory
    l2c_tb_array u_array (
      .clk(clk),
      .rst_n(rst_n),
      .index(bank),
      .cmd_valid(array_cmd_valid[bank]),
      .cmd_opcode(array_cmd_opcode[bank]),
      .cmd_set(array_cmd_set[bank]),
      .cmd_way(array_cmd_way[bank]),
      .cmd_beat(array_cmd_beat[bank]),
      .cmd_write(array_cmd_write[bank]),
      .cmd_data(array_cmd_data[bank]),
      .cmd_be(array_cmd_be[bank]),
      .cmd_dest_valid(array_cmd_dest_valid[bank]),
      .cmd_dest_source(array_cmd_dest_source[bank]),
      .cmd_dest_beat(array_cmd_dest_beat[bank]),
      .cmd_tag(array_cmd_tag[bank]),
      .cmd_sectors(array_cmd_sectors[bank]),
      .cmd_credit(array_cmd_credit[bank]),
      .evict_done(array_evict_done[bank])
    );

    l2c_tb_next u_next (
      .clk(clk),
      .rst_n(rst_n),
      .index(bank),
      .miss_valid(next_miss_valid[bank]),
      .miss_ready(next_miss_ready[bank]),
      .miss_line(next_miss_line[bank]),
      .miss_sector(next_miss_sector[bank]),
      .miss_entry(next_miss_entry[bank]),
      .fill_valid(next_fill_valid[bank]),
      .fill_ready(next_fill_ready[bank]),
      .fill_entry(next_fill_entry[bank]),
      .fill_beat(next_fill_beat[bank]),
      .fill_data(next_fill_data[bank])
    );
  end

  l2c_tb_ahb u_ahb (
    .clk(clk),
    .rst_n(rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .other_stall(ahb_other_stall),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Count cycles after every model has run at the edge; the test itself runs on falling edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // Transfers and acknowledgements, in port order
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges == 0) reset_epoch();
      for (int port = 0; port < PORTS; port++)
        if (block_in_reset() && net_ack_valid[port] !== 1'b0)
          fail($sformatf("net%0d_ack_valid is %b in reset", port, net_ack_valid[port]));
      reset_release_cycle = cycle + 1;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(net_req_ready[port])) fail($sformatf("net%0d_req_ready is unknown", port));
        if ($isunknown(net_ack_valid[port])) fail($sformatf("net%0d_ack_valid is unknown", port));
        if (net_req_valid[port] && net_req_ready[port] === 1'b1)
          accept(port, net_req_header[port], net_req_data[port], net_req_be[port], net_req_flags[port]);
      end
      for (int port = 0; port < PORTS; port++)
        if (net_ack_valid[port] === 1'b1) begin
          if ($isunknown(net_ack_source[port])) fail($sformatf("net%0d_ack_source is unknown", port));
          if (open_cycle < 0) fail($sformatf("net%0d ack before the set walk ended", port));
          acknowledge(port, int'(net_ack_source[port]));
        end
    end
  end

  // Port trace for debugging
  bit verbose;
  initial verbose = $test$plusargs("verbose");

  always @(posedge clk)
    if (verbose) begin
      $display("[%0d] rst_n %b ahb sel %b trans %b write %b addr %02h hreadyout %b hrdata %08h", cycle, rst_n,
               ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hreadyout, ahb_hrdata);
      for (int port = 0; port < PORTS; port++)
        if (net_req_valid[port] || net_ack_valid[port] || net_req_credit[port] !== 1'b0)
          $display("[%0d]   net%0d valid %b ready %b header %012h credit %b ack %b source %02h", cycle, port,
                   net_req_valid[port], net_req_ready[port], net_req_header[port], net_req_credit[port],
                   net_ack_valid[port], net_ack_source[port]);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (array_cmd_valid[bank] !== 1'b0)
          $display("[%0d]   array%0d opcode %0d set %0d way %0d beat %0d write %b be %04h dest %b source %08h beats %03h tag %07h sectors %b",
                   cycle, bank, array_cmd_opcode[bank], array_cmd_set[bank], array_cmd_way[bank], array_cmd_beat[bank],
                   array_cmd_write[bank], array_cmd_be[bank], array_cmd_dest_valid[bank], array_cmd_dest_source[bank],
                   array_cmd_dest_beat[bank], array_cmd_tag[bank], array_cmd_sectors[bank]);
        if (next_miss_valid[bank] !== 1'b0)
          $display("[%0d]   next%0d miss line %09h sector %0d entry %0d ready %b", cycle, bank, next_miss_line[bank],
                   next_miss_sector[bank], next_miss_entry[bank], next_miss_ready[bank]);
        if (next_fill_valid[bank])
          $display("[%0d]   next%0d fill entry %0d beat %0d ready %b", cycle, bank, next_fill_entry[bank],
                   next_fill_beat[bank], next_fill_ready[bank]);
      end
    end

  // Watchdog
  always @(posedge clk) begin
    if (rst_n && !quiet() && cycle - last_progress > STALL_CYCLES)
      fail($sformatf("stalled: no progress for %0d cycles with %0d requests outstanding and %0d queued", STALL_CYCLES,
                     outstanding, queued()));
    if (cycle > cycle_limit) fail($sformatf("run exceeded %0d cycles", cycle_limit));
  end

  // Bank 0 activity, kept for the directed tests from the protocol models
  typedef struct {
    longint cycle;
    bit [1:0] opcode;
    bit [5:0] set;
    bit [3:0] way;
    bit [2:0] beat;
    bit write;
    bit [3:0] dest_valid;
    bit [PORTS-1:0][32:0] dest_line;
    bit [24:0] tag;
    bit [3:0] sectors;
  } command_record_t;

  typedef struct {
    longint cycle;
    bit [32:0] line;
    bit [1:0] sector;
    bit [3:0] entry;
  } miss_record_t;

  typedef struct {
    longint cycle;
    bit [3:0] entry;
    bit [2:0] beat;
  } fill_record_t;

  bit recording;
  command_record_t commands_seen [$];
  miss_record_t misses_seen [$];
  fill_record_t fills_seen [$];
  longint dones_seen [$];

  always @(posedge clk)
    if (rst_n && recording) begin
      if (array_cmd_valid[0] === 1'b1) begin
        command_record_t item;
        item.cycle = cycle;
        item.opcode = array_cmd_opcode[0];
        item.set = array_cmd_set[0];
        item.way = array_cmd_way[0];
        item.beat = array_cmd_beat[0];
        item.write = array_cmd_write[0];
        item.dest_valid = array_cmd_dest_valid[0];
        item.tag = array_cmd_tag[0];
        item.sectors = array_cmd_sectors[0];
        for (int port = 0; port < PORTS; port++)
          item.dest_line[port] = array_cmd_dest_valid[0][port] ?
                                 line_of(requests[port][array_cmd_dest_source[0][port*8 +: 8]].beat_address) : 33'h0;
        commands_seen.push_back(item);
      end
      if (next_miss_valid[0] === 1'b1 && next_miss_ready[0] === 1'b1) begin
        miss_record_t item;
        item.cycle = cycle;
        item.line = next_miss_line[0];
        item.sector = next_miss_sector[0];
        item.entry = next_miss_entry[0];
        misses_seen.push_back(item);
      end
      if (next_fill_valid[0] && next_fill_ready[0] === 1'b1) begin
        fill_record_t item;
        item.cycle = cycle;
        item.entry = next_fill_entry[0];
        item.beat = next_fill_beat[0];
        fills_seen.push_back(item);
      end
      if (array_evict_done[0]) dones_seen.push_back(cycle);
    end

  // Acknowledgement credits. A bank takes a credit of the port for each read before its
  // array command and gets it back when the read's acknowledgement leaves the port, so no
  // bank ever has more reads of one port commanded and unacknowledged than it has credits.
  localparam int ACK_CREDITS = 8;

  typedef struct {
    longint cycle;
    bit [1:0] opcode;
    bit [5:0] set;
    bit [2:0] beat;
    bit [3:0] dest_valid;
    bit [PORTS-1:0][35:0] dest_address;
    bit [PORTS-1:0][7:0] held;
  } bank_command_t;

  int acks_held [BANKS][PORTS];
  int acks_held_most [BANKS][PORTS];
  int traced_bank = -1;
  bank_command_t traced_commands [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int port = 0; port < PORTS; port++) acks_held[bank][port] = 0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        if (array_cmd_valid[bank] === 1'b1 && array_cmd_opcode[bank] == COMMAND_ACCESS)
          for (int port = 0; port < PORTS; port++)
            if (array_cmd_dest_valid[bank][port] === 1'b1) acks_held[bank][port]++;
      for (int port = 0; port < PORTS; port++)
        if (net_ack_valid[port] === 1'b1 && !$isunknown(net_ack_source[port])) begin
          request_t request;
          request = requests[port][int'(net_ack_source[port])];
          if (returns_data(request.opcode)) acks_held[bank_of_line(line_of(request.beat_address))][port]--;
        end
      for (int bank = 0; bank < BANKS; bank++)
        for (int port = 0; port < PORTS; port++) begin
          if (acks_held[bank][port] > ACK_CREDITS)
            fail($sformatf("bank %0d has %0d reads of port %0d commanded and not acknowledged, more than its %0d credits",
                           bank, acks_held[bank][port], port, ACK_CREDITS));
          if (acks_held[bank][port] > acks_held_most[bank][port]) acks_held_most[bank][port] = acks_held[bank][port];
        end

      // Every command of one bank, for the tests that time them
      if (traced_bank >= 0 && array_cmd_valid[traced_bank] === 1'b1) begin
        bank_command_t item;
        item.cycle = cycle;
        item.opcode = array_cmd_opcode[traced_bank];
        item.set = array_cmd_set[traced_bank];
        item.beat = array_cmd_beat[traced_bank];
        item.dest_valid = array_cmd_dest_valid[traced_bank];
        for (int port = 0; port < PORTS; port++) begin
          item.dest_address[port] = item.dest_valid[port] ?
                                    requests[port][array_cmd_dest_source[traced_bank][port*8 +: 8]].beat_address : 36'h0;
          item.held[port] = 8'(acks_held[traced_bank][port]);
        end
        traced_commands.push_back(item);
      end
    end
  end

  // Stimulus
  function automatic void send(int port, bit [3:0] opcode, bit [35:0] beat_address, bit [127:0] data,
                               bit [15:0] be, longint not_before = 0, bit [7:0] flags = 0, bit after_idle = 0);
    stimulus_t item;
    item.opcode = opcode;
    item.beat_address = beat_address;
    item.data = data;
    item.be = be;
    item.not_before = not_before;
    item.flags = flags;
    item.after_idle = after_idle;
    stimulus[port].push_back(item);
  endfunction

  // Reads carry random data and byte enables, which the block must ignore
  function automatic void read(int port, bit [35:0] beat_address, longint not_before = 0, bit [7:0] flags = 0);
    bit [127:0] data = draw_data(STREAM_TEST);
    bit [15:0] be = 16'(draw(STREAM_TEST));
    send(port, OPCODE_READ, beat_address, data, be, not_before, flags);
  endfunction

  function automatic void write(int port, bit [35:0] beat_address, bit [15:0] be = 16'hffff, longint not_before = 0,
                                bit [7:0] flags = 0);
    send(port, OPCODE_WRITE, beat_address, draw_data(STREAM_TEST), be, not_before, flags);
  endfunction

  function automatic void atomic(int port, bit [35:0] beat_address, bit [15:0] be = 16'hffff, longint not_before = 0,
                                 bit [7:0] flags = 0);
    send(port, OPCODE_ATOMIC, beat_address, draw_data(STREAM_TEST), be, not_before, flags);
  endfunction

  function automatic bit [15:0] random_be();
    case (pick(STREAM_TEST, 0, 9))
      0: return 16'h0000;
      1, 2, 3, 4: return 16'hffff;
      default: return 16'(draw(STREAM_TEST));
    endcase
  endfunction

  function automatic int queued();
    int total = 0;
    for (int port = 0; port < PORTS; port++) total += stimulus[port].size();
    return total;
  endfunction

  function automatic bit quiet();
    if (queued() > 0 || outstanding > 0) return 0;
    for (int bank = 0; bank < BANKS; bank++)
      if (array_queued[bank] > 0 || writeback_queued[bank] > 0 || next_pending[bank] > 0) return 0;
    for (int port = 0; port < PORTS; port++)
      if (net_req_valid[port]) return 0;
    return 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every request is done and every model is idle
  task automatic drain(string what);
    longint start = cycle;
    int still = 0;
    while (still < 40) begin
      @(negedge clk);
      if (quiet() && cycle - last_progress > 8) still++;
      else still = 0;
      if (cycle - start > DRAIN_CYCLES)
        fail($sformatf("%s did not drain in %0d cycles: %0d requests outstanding, %0d queued",
                       what, DRAIN_CYCLES, outstanding, queued()));
    end
  endtask

  task automatic wait_open();
    longint start = cycle;
    while (open_cycle < 0) begin
      @(negedge clk);
      if (cycle - start > OPEN_CYCLES)
        fail($sformatf("no network credit %0d cycles after reset: the set walk never ended", OPEN_CYCLES));
    end
    wait_cycles(NET_CREDITS + 2);
  endtask

  // Reset the block and every model on the same edge
  task automatic reset_block(int length);
    if (length < RESET_MIN_CYCLES) fail($sformatf("bench: a reset of %0d cycles is shorter than the interface allows", length));
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) stimulus[port].delete();
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  task automatic check_credits(string what);
    for (int port = 0; port < PORTS; port++)
      if (sender_credits[port] != NET_CREDITS)
        fail($sformatf("%s: net%0d holds %0d credits when idle, %0d expected", what, port, sender_credits[port],
                       NET_CREDITS));
  endtask

  // Register accesses
  task automatic bus_access(bit write, bit [7:0] address, bit [31:0] data, bit [2:0] size, output bus_result_t result);
    bus_request_t item;
    longint start = cycle;
    int done = bus_results.size();
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    bus_requests.push_back(item);
    while (bus_results.size() == done) begin
      @(negedge clk);
      if (cycle - start > 1000) fail($sformatf("register access to %02h never completed", address));
    end
    result = bus_results.pop_front();
  endtask

  task automatic bus_write(bit [7:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    bus_result_t result;
    bus_access(1, address, data, size, result);
  endtask

  task automatic bus_read(bit [7:0] address, output bit [31:0] data, input bit [2:0] size = 3'd2);
    bus_result_t result;
    bus_access(0, address, 0, size, result);
    data = result.data;
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what, bit [2:0] size = 3'd2);
    bit [31:0] data;
    bus_read(address, data, size);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Clear the counters while the block is idle
  task automatic clear_counters();
    bus_write(REGISTER_REQ_COUNT, 32'h1);
    bus_write(REGISTER_GROUP_COUNT, 32'hffff_ffff);
    bus_write(REGISTER_ACK_COUNT, 32'h0);
    accepted_since_clear = 0;
    acked_since_clear = 0;
  endtask

  // Compare the counters with the bench's own counts; groups lie between a quarter and all of the requests
  task automatic check_counters(string what);
    bit [31:0] requests_counted;
    bit [31:0] groups_counted;
    bit [31:0] acks_counted;
    bus_read(REGISTER_REQ_COUNT, requests_counted);
    bus_read(REGISTER_GROUP_COUNT, groups_counted);
    bus_read(REGISTER_ACK_COUNT, acks_counted);
    note($sformatf("%s: REQ_COUNT %0d GROUP_COUNT %0d ACK_COUNT %0d", what, requests_counted, groups_counted, acks_counted));
    if (longint'(requests_counted) != accepted_since_clear)
      fail($sformatf("%s: REQ_COUNT %0d, %0d requests accepted", what, requests_counted, accepted_since_clear));
    if (longint'(acks_counted) != acked_since_clear)
      fail($sformatf("%s: ACK_COUNT %0d, %0d acknowledgements seen", what, acks_counted, acked_since_clear));
    if (groups_counted > requests_counted || 4 * longint'(groups_counted) < longint'(requests_counted))
      fail($sformatf("%s: GROUP_COUNT %0d does not fit %0d requests", what, groups_counted, requests_counted));
  endtask

  // Random traffic over a few sets, so that lines are evicted often
  function automatic void random_request(int port, int set_base, int sets, int tags, int write_percent,
                                         int atomic_percent, longint not_before);
    int bank = pick(STREAM_TEST, 0, BANKS - 1);
    int set = set_base + pick(STREAM_TEST, 0, sets - 1);
    bit [32:0] line = make_line(bank, set, pick(STREAM_TEST, 0, tags - 1));
    int roll = pick(STREAM_TEST, 0, 99);
    bit [35:0] owned = {line, 3'(owned_beat(port, line, pick(STREAM_TEST, 0, 1)))};
    if (roll < atomic_percent) begin
      atomic(port, owned, random_be(), not_before);
    end else if (roll < atomic_percent + write_percent) begin
      write(port, owned, random_be(), not_before);
    end else begin
      bit [3:0] opcode = chance(STREAM_TEST, 3) ? 4'(pick(STREAM_TEST, 3, 15)) : OPCODE_READ;
      bit [2:0] beat = 3'(pick(STREAM_TEST, 0, 7));
      bit [127:0] data = draw_data(STREAM_TEST);
      bit [15:0] be = 16'(draw(STREAM_TEST));
      send(port, opcode, {line, beat}, data, be, not_before);
    end
  endfunction

  task automatic random_traffic(int per_port, int set_base, int sets, int tags, int write_percent,
                                int atomic_percent, int gap_max);
    int generated [PORTS] = '{default: 0};
    int remaining = per_port * PORTS;
    while (remaining > 0) begin
      for (int port = 0; port < PORTS; port++)
        while (generated[port] < per_port && stimulus[port].size() < 4) begin
          random_request(port, set_base, sets, tags, write_percent, atomic_percent, cycle + pick(STREAM_TEST, 0, gap_max));
          generated[port]++;
          remaining--;
        end
      @(negedge clk);
    end
  endtask

  // Read back every beat written since the reset
  task automatic sweep(string what);
    bit [35:0] beats [$];
    foreach (version_count[beat_address]) beats.push_back(beat_address);
    note($sformatf("%s: reading back %0d written beats", what, beats.size()));
    foreach (beats[position]) begin
      while (queued() > 16) @(negedge clk);
      read(pick(STREAM_TEST, 0, PORTS - 1), beats[position]);
    end
    drain(what);
  endtask

  // Random knobs of the models
  task automatic randomize_knobs();
    array_delay_max = pick(STREAM_TEST, 0, 6);
    writeback_delay_min = pick(STREAM_TEST, 1, 20);
    writeback_delay_max = writeback_delay_min + pick(STREAM_TEST, 0, 200);
    fill_delay_min = pick(STREAM_TEST, 1, 20);
    fill_delay_max = fill_delay_min + pick(STREAM_TEST, 0, 80);
    miss_ready_percent = pick(STREAM_TEST, 30, 100);
    fill_gap_percent = pick(STREAM_TEST, 0, 50);
    note($sformatf("knobs: array delay %0d, write-back %0d..%0d, fill %0d..%0d, miss ready %0d%%, fill gaps %0d%%",
                   array_delay_max, writeback_delay_min, writeback_delay_max, fill_delay_min, fill_delay_max,
                   miss_ready_percent, fill_gap_percent));
  endtask

  task automatic default_knobs();
    array_delay_max = 3;
    writeback_delay_min = 4;
    writeback_delay_max = 40;
    fill_delay_min = 4;
    fill_delay_max = 40;
    miss_ready_percent = 80;
    fill_gap_percent = 10;
    for (int bank = 0; bank < BANKS; bank++) begin
      hold_fills[bank] = 0;
      line_held[bank] = 0;
      fill_releases[bank].delete();
    end
  endtask

  // Send a set of requests so that all are accepted in one cycle
  task automatic send_together(bit [3:0] valid, bit [3:0] opcode [PORTS], bit [35:0] beat_address [PORTS],
                               bit [15:0] be [PORTS], bit [7:0] flags);
    longint start = cycle + 4;
    longint accepted [PORTS];
    for (int port = 0; port < PORTS; port++)
      if (valid[port]) send(port, opcode[port], beat_address[port], draw_data(STREAM_TEST), be[port], start, flags);
    while (queued() > 0) @(negedge clk);
    wait_cycles(2);
    for (int port = 0; port < PORTS; port++) begin
      accepted[port] = -1;
      for (int source = 0; source < SOURCES; source++)
        if (valid[port] && requests[port][source].accept_cycle >= start && requests[port][source].beat_address == beat_address[port])
          accepted[port] = requests[port][source].accept_cycle;
    end
    for (int port = 0; port < PORTS; port++)
      for (int other = 0; other < PORTS; other++)
        if (valid[port] && valid[other] && accepted[port] != accepted[other])
          fail("bench: requests meant for one cycle were accepted in different cycles");
  endtask

  // Release the reset and wait for the credits
  task automatic start_block();
    @(negedge clk);
    rst_n = 1;
    wait_open();
  endtask

  function automatic int count_groups(bit [3:0] valid, bit [32:0] line [PORTS], bit [3:0] opcode [PORTS],
                                      bit [2:0] beat [PORTS], bit coalesce);
    int total = 0;
    int leader [PORTS];
    bit [3:0] waiting = 0;
    while (valid != 0) begin
      form_groups(valid, waiting, line, opcode, beat, coalesce, leader);
      waiting = waiting | left_out(valid, line, leader);
      for (int port = 0; port < PORTS; port++)
        if (leader[port] >= 0) begin
          valid[port] = 0;
          if (leader[port] == port) total++;
        end
      waiting = waiting & valid;
    end
    return total;
  endfunction

  function automatic int misses_of(bit [32:0] line, int sector);
    bit [34:0] key = {line, 2'(sector)};
    return miss_total.exists(key) ? miss_total[key] : 0;
  endfunction

  task automatic expect_misses(bit [32:0] line, int sector, int expected, string what);
    if (misses_of(line, sector) != expected)
      fail($sformatf("%s: line %09h sector %0d was fetched %0d times, expected %0d", what, line, sector,
                     misses_of(line, sector), expected));
  endtask

  task automatic wait_for_miss(bit [32:0] line, int sector);
    longint start = cycle;
    while (misses_of(line, sector) == 0) begin
      @(negedge clk);
      if (cycle - start > 500) fail($sformatf("no next-level miss for line %09h sector %0d", line, sector));
    end
  endtask

  task automatic wait_releases(int bank);
    longint start = cycle;
    while (fill_releases[bank].size() > 0) begin
      @(negedge clk);
      if (cycle - start > 2000) fail($sformatf("held fills of bank %0d were never all taken", bank));
    end
  endtask

  function automatic int find_request(int port, bit [35:0] beat_address, bit [3:0] opcode, longint since);
    for (int source = 0; source < SOURCES; source++)
      if (requests[port][source].accept_cycle >= since && requests[port][source].beat_address == beat_address &&
          requests[port][source].opcode == opcode)
        return source;
    return -1;
  endfunction

  // Smoke: first access at the first credit, a miss, a hit, a write and an atomic
  task automatic test_smoke();
    bit [35:0] first [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      first[port] = make_beat(port, 1, 7, port);
      read(port, first[port]);
    end
    start_block();
    for (int port = 0; port < PORTS; port++)
      if (requests[port][0].accept_cycle != port_open_cycle[port] + 1)
        fail($sformatf("net%0d first request accepted at %0d, first credit at %0d", port,
                       requests[port][0].accept_cycle, port_open_cycle[port]));
    drain("first accesses");
    note("smoke: first accesses done");

    write(owner_of(first[0]), first[0], 16'h0ff0);
    drain("write hit");
    read(3, first[0]);
    drain("read after the write");

    // Time a hit from every port to every bank in an idle slice
    for (int bank = 0; bank < BANKS; bank++) begin
      bit [32:0] line = make_line(bank, 5, 3);
      for (int sector = 0; sector < 4; sector++) read(sector, {line, 3'(sector * 2)});
      drain("lines for the hit latency");
      for (int port = 0; port < PORTS; port++) begin
        read(port, {line, 3'(port * 2 + bank % 2)}, cycle + 2, FLAG_LATENCY);
        drain("hit latency");
      end
    end
    atomic(owner_of(first[2]), first[2], 16'hffff);
    drain("atomic");
    for (int port = 0; port < PORTS; port++) read(port, first[2]);
    drain("reads after the atomic");
    random_traffic(100, 0, 2, 20, 30, 5, 4);
    drain("short traffic");
    sweep("smoke");
  endtask

  // Ordinary random traffic; the seed picks the flavour
  task automatic test_traffic();
    start_block();
    randomize_knobs();
    case (seed % 3)
      2: begin
        writeback_delay_min = 100;
        writeback_delay_max = 300;
        note("traffic: write-backs delayed by 100 to 300 cycles");
      end
      0: begin
        bus_write(REGISTER_CTRL, 32'h0);
        note("traffic: coalescing off");
      end
      default: ;
    endcase
    random_traffic(700, 0, 4, 28, 25, 5, 3);
    note("traffic: wide phase done");
    random_traffic(300, 16, 1, 40, 30, 5, 1);
    note("traffic: one-set phase done");
    random_traffic(300, 24, 2, 3, 35, 8, 0);
    drain("traffic");
    sweep("traffic");
  endtask

  // Same-cycle groups, checked exactly, then merges into an entry in flight
  task automatic test_merge();
    bit [3:0] opcode [PORTS];
    bit [2:0] beat [PORTS];
    bit [32:0] line [PORTS];
    bit [35:0] address [PORTS];
    bit [15:0] be [PORTS];
    bit [31:0] groups_before;
    bit [31:0] groups_after;
    bit [32:0] flight;
    int source;
    longint start;
    start_block();

    for (int pattern = 0; pattern < 48; pattern++) begin
      bit coalesce = pattern < 40;
      bit resident = pattern % 2 == 0;
      bit [32:0] target = make_line(pattern % 4, 32 + pattern / 8, resident ? 5 : 60 + pattern);
      int expected;
      case (pattern / 2)
        0: begin opcode = '{OPCODE_READ, OPCODE_READ, OPCODE_READ, OPCODE_READ}; beat = '{0, 1, 2, 3}; end
        1: begin opcode = '{OPCODE_READ, OPCODE_READ, OPCODE_READ, OPCODE_READ}; beat = '{5, 5, 5, 5}; end
        2: begin opcode = '{OPCODE_READ, OPCODE_READ, OPCODE_WRITE, OPCODE_READ}; beat = '{0, 1, 1, 1}; end
        3: begin opcode = '{OPCODE_WRITE, OPCODE_WRITE, OPCODE_WRITE, OPCODE_WRITE}; beat = '{4, 4, 4, 4}; end
        4: begin opcode = '{OPCODE_WRITE, OPCODE_WRITE, OPCODE_READ, OPCODE_READ}; beat = '{0, 1, 0, 1}; end
        5: begin opcode = '{OPCODE_ATOMIC, OPCODE_READ, OPCODE_READ, OPCODE_READ}; beat = '{2, 2, 3, 2}; end
        6: begin opcode = '{OPCODE_READ, OPCODE_ATOMIC, OPCODE_READ, OPCODE_WRITE}; beat = '{6, 6, 7, 6}; end
        7: begin opcode = '{OPCODE_READ, OPCODE_WRITE, OPCODE_WRITE, OPCODE_ATOMIC}; beat = '{3, 2, 2, 2}; end
        8: begin opcode = '{4'd7, OPCODE_WRITE, OPCODE_READ, OPCODE_WRITE}; beat = '{1, 1, 1, 1}; end
        default: begin
          for (int port = 0; port < PORTS; port++) begin
            int roll = pick(STREAM_TEST, 0, 9);
            opcode[port] = roll < 5 ? OPCODE_READ : roll < 8 ? OPCODE_WRITE : OPCODE_ATOMIC;
            beat[port] = 3'(pick(STREAM_TEST, 0, 2));
          end
        end
      endcase
      if (resident) begin
        for (int other = 0; other < 8; other++) read(other % 4, {target, 3'(other)});
        drain("warm-up");
      end
      for (int port = 0; port < PORTS; port++) begin
        line[port] = target;
        address[port] = {target, beat[port]};
        be[port] = 16'(draw(STREAM_TEST)) | 16'h0101;
      end
      expected = count_groups(4'b1111, line, opcode, beat, coalesce);
      if (pattern == 40) bus_write(REGISTER_CTRL, 32'h0);
      bus_read(REGISTER_GROUP_COUNT, groups_before);
      send_together(4'b1111, opcode, address, be, FLAG_EXACT);
      drain("group");
      bus_read(REGISTER_GROUP_COUNT, groups_after);
      if (groups_after - groups_before != 32'(expected))
        fail($sformatf("pattern %0d (%s line, coalescing %0b): %0d groups counted, %0d expected", pattern,
                       resident ? "resident" : "missing", coalesce, groups_after - groups_before, expected));
      for (int port = 0; port < PORTS; port++) read(port, address[port]);
      drain("read-back");
    end
    bus_write(REGISTER_CTRL, 32'h1);
    note("merge: same-cycle groups done");

    // A head left out of a group leads the next one for its line, so a
    // stream of atomics on port 0 holds port 1's write back for a few cycles only
    for (int coalescing = 1; coalescing >= 0; coalescing--) begin
      bit [32:0] target;
      bit [35:0] streamed;
      bit [35:0] written;
      int waited;
      target = make_line(1, 22, 70 + coalescing);
      streamed = {target, 3'(owned_beat(0, target, 0))};
      written = {target, 3'(owned_beat(1, target, 1))};
      bus_write(REGISTER_CTRL, 32'(coalescing));
      read(0, streamed);
      drain("resident line for the stream");
      start = cycle + 4;
      for (int index = 0; index < 120; index++) atomic(0, streamed, 16'h0003, start);
      write(1, written, 16'h0ff0, start + 40);
      source = -1;
      while (source < 0 || !requests[1][source].acked) begin
        @(negedge clk);
        if (source < 0) source = find_request(1, written, OPCODE_WRITE, start);
        if (cycle > start + 2000) fail("merge: the write behind the stream of atomics was never acknowledged");
      end
      waited = int'(requests[1][source].ack_cycle - requests[1][source].accept_cycle);
      note($sformatf("merge: write behind a stream of atomics (coalescing %0b) acknowledged %0d cycles after acceptance, %0d atomics still to send",
                     coalescing, waited, stimulus[0].size()));
      if (waited > 40 || stimulus[0].size() == 0)
        fail($sformatf("merge: the write on port 1 waited %0d cycles behind the stream of atomics on port 0", waited));
      drain("stream of atomics");
    end
    bus_write(REGISTER_CTRL, 32'h1);
    note("merge: heads left out of a group done");

    // Acknowledgements that meet in a port's queue leave round robin over the
    // banks, starting after the bank taken last even when the queue ran empty
    begin
      bit [35:0] near;
      bit [35:0] far [2];
      int sources [2];
      longint at;
      near = {make_line(2, 23, 5), 3'd0};
      far[0] = {make_line(1, 23, 80), 3'd0};
      far[1] = {make_line(3, 23, 80), 3'd0};
      array_delay_max = 0;
      read(1, near);
      drain("resident line for the acknowledgements");
      hold_fills[1] = 1;
      hold_fills[3] = 1;
      start = cycle;
      read(0, far[0]);
      read(0, far[1]);
      wait_for_miss(far[0][35:3], 0);
      wait_for_miss(far[1][35:3], 0);
      read(0, near);
      wait_cycles(40);
      at = cycle + 10;
      for (int index = 0; index < 2; index++) begin
        release_t item;
        item.line = far[index][35:3];
        item.beat = 3'd0;
        item.at_cycle = at;
        fill_releases[2 * index + 1].push_back(item);
        item.beat = 3'd1;
        item.at_cycle = at + 20;
        fill_releases[2 * index + 1].push_back(item);
      end
      wait_releases(1);
      wait_releases(3);
      hold_fills[1] = 0;
      hold_fills[3] = 0;
      drain("acknowledgements that meet");
      for (int index = 0; index < 2; index++) sources[index] = find_request(0, far[index], OPCODE_READ, start);
      if (sources[0] < 0 || sources[1] < 0) fail("merge: a read behind a held fill was not found");
      note($sformatf("merge: after bank 2, the acknowledgements from banks 1 and 3 left at %0d and %0d",
                     requests[0][sources[0]].ack_cycle, requests[0][sources[1]].ack_cycle));
      if (requests[0][sources[1]].ack_cycle + 1 != requests[0][sources[0]].ack_cycle)
        fail($sformatf("merge: after bank 2 the acknowledgement from bank 3 must leave the cycle before bank 1's (%0d, %0d)",
                       requests[0][sources[1]].ack_cycle, requests[0][sources[0]].ack_cycle));
      default_knobs();
    end

    // Requests to a line whose fills are held merge into its entry
    for (int round = 0; round < 4; round++) begin
      int bank = round;
      flight = make_line(bank, 50, 90 + round);
      hold_fills[bank] = 1;
      start = cycle;
      read(0, {flight, 3'd0}, cycle + 2);
      read(1, {flight, 3'd1}, cycle + 4);
      write(owner_of({flight, 3'd3}), {flight, 3'd3}, 16'hf00f, cycle + 5);
      read(2, {flight, 3'd6}, cycle + 6);
      write(owner_of({flight, 3'd5}), {flight, 3'd5}, 16'h00ff, cycle + 6);
      read(3, {flight, 3'd0}, cycle + 7);
      read(round, {flight, 3'd7}, cycle + 8);
      wait_cycles(60);
      source = find_request(owner_of({flight, 3'd3}), {flight, 3'd3}, OPCODE_WRITE, start);
      if (source < 0 || !requests[owner_of({flight, 3'd3})][source].acked)
        fail("merge: a write folded into an entry in flight was not acknowledged before its fill");
      expect_misses(flight, 0, 1, "merge");
      expect_misses(flight, 1, 1, "merge");
      expect_misses(flight, 3, 1, "merge");
      hold_fills[bank] = 0;
      drain("merge into an entry");
      for (int other = 0; other < 8; other++) read(other % 4, {flight, 3'(other)});
      drain("merge read-back");
    end
    note("merge: entries in flight done");
  endtask

  // Same-line storms
  task automatic test_storm();
    start_block();
    fill_delay_min = 10;
    fill_delay_max = 60;
    random_traffic(350, 40, 1, 2, 35, 8, 0);
    note("storm: two lines done");
    random_traffic(350, 41, 1, 20, 35, 5, 0);
    note("storm: one set done");
    randomize_knobs();
    random_traffic(350, 42, 1, 6, 40, 10, 0);
    drain("storm");
    sweep("storm");
  endtask

  // Fill a bank's miss-status table and wait buffer with back-to-back misses while its fills are held
  task automatic fill_table(int bank, int round, bit writes, output int entries);
    longint misses = miss_count[bank];
    hold_fills[bank] = 1;
    for (int step = 0; step < 40; step++) begin
      bit [32:0] line = make_line(bank, 16 + step % 8, 50 + step + 64 * round);
      if (writes && step % 2 == round % 2) write(owner_of({line, 3'd2}), {line, 3'd2}, 16'h3cc3);
      else read(step % 4, {line, 3'(step % 8)});
    end
    for (int step = 0; step < 6; step++) read(step % 4, {make_line(bank, 16, 50 + 64 * round), 3'd0});
    wait_cycles(400);
    entries = next_entries[bank];
    note($sformatf("full: %0d misses from %0d entries outstanding in bank %0d with the fills held",
                   miss_count[bank] - misses, entries, bank));
    hold_fills[bank] = 0;
    drain("full table");
  endtask

  // A full miss-status table and a full wait buffer, with back-to-back misses
  task automatic test_full();
    int table_size;
    int entries;
    start_block();
    fill_table(0, 0, 0, table_size);
    if (table_size < 12 || table_size > 16)
      fail($sformatf("bank 0 has %0d entries waiting for fills, the table holds 12 to 16", table_size));

    // Misses that each ask for one sector, on more lines than there are entries, must all retire
    for (int sector = 0; sector < 4; sector++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int step = 0; step < 20; step++)
          read(step % 4, {make_line(bank, 24 + sector, 500 + step), 3'(2 * sector + step % 2)});
    drain("one-sector misses");

    // Every entry of every bank must be free again
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_table(bank, bank + 1, bank >= 2, entries);
      if (entries != table_size)
        fail($sformatf("bank %0d filled %0d entries, bank 0 filled %0d after reset", bank, entries, table_size));
    end

    // Keep the table full while fills trickle in
    fill_delay_min = 60;
    fill_delay_max = 200;
    random_traffic(250, 16, 8, 60, 20, 0, 0);
    default_knobs();
    drain("full table under traffic");
    sweep("full");
  endtask

  // Fills in every order, and a write next to the fill of its beat
  task automatic test_fills();
    bit [32:0] line;
    for (int round = 0; round < 12; round++) begin
      int bank = round % 4;
      int order [8];
      longint at;
      if (round == 0) start_block();
      line = make_line(bank, 20 + round, 70 + round);
      hold_fills[bank] = 1;
      read(0, {line, 3'd0});
      read(1, {line, 3'd2});
      read(2, {line, 3'd5});
      read(3, {line, 3'd7});
      for (int other = 1; other < 8; other += 2)
        if (other != 5 && other != 7) write(owner_of({line, 3'(other)}), {line, 3'(other)}, random_be(), cycle + 3);
      for (int sector = 0; sector < 4; sector++) wait_for_miss(line, sector);
      // In the last round of each bank, hits to the bank's earlier line spend
      // every array credit, which the array returns late, so that the fill
      // beats wait in the fill buffer's head
      if (round >= 8) begin
        array_credit_edges = 200;
        for (int hit = 0; hit < ARRAY_CREDITS; hit++)
          read(0, {make_line(bank, 16 + round, 66 + round), 3'(hit % 8)});
        wait_cycles(40);
      end
      for (int position = 0; position < 8; position++) order[position] = round == 1 ? 7 - position : position;
      if (round > 1)
        for (int position = 7; position > 0; position--) begin
          int other = pick(STREAM_TEST, 0, position);
          int held = order[position];
          order[position] = order[other];
          order[other] = held;
        end
      at = cycle + 2;
      for (int position = 0; position < 8; position++) begin
        release_t item;
        item.line = line;
        item.beat = 3'(order[position]);
        item.at_cycle = at;
        at += pick(STREAM_TEST, 0, 3);
        fill_releases[bank].push_back(item);
      end
      wait_releases(bank);
      hold_fills[bank] = 0;
      drain("fill order");
      array_credit_edges = 0;
      for (int other = 0; other < 8; other++) read(other % 4, {line, 3'(other)});
      drain("fill read-back");
    end
    note("fills: every order done");

    // Offer a write to a beat around the cycle its fill enters the bank
    for (int offset = -12; offset <= 12; offset++) begin
      int bank = (offset + 12) % 4;
      int writer;
      longint at;
      release_t item;
      line = make_line(bank, 30 + (offset + 12) / 4, 200 + offset + 12);
      writer = owner_of({line, 3'd1});
      hold_fills[bank] = 1;
      read((writer + 1) % 4, {line, 3'd0});
      wait_for_miss(line, 0);
      at = cycle + 30;
      item.line = line;
      item.beat = 3'd1;
      item.at_cycle = at;
      fill_releases[bank].push_back(item);
      item.beat = 3'd0;
      item.at_cycle = at + 20;
      fill_releases[bank].push_back(item);
      write(writer, {line, 3'd1}, random_be() | 16'h8001, at - 8 + offset);
      wait_releases(bank);
      hold_fills[bank] = 0;
      drain("write beside a fill");
      read(writer, {line, 3'd1});
      read((writer + 2) % 4, {line, 3'd1});
      drain("write beside a fill read-back");
    end
    note("fills: writes beside fills done");

    // The same beside the fill of a beat with a waiting read, which must see the data from before the write
    for (int offset = -12; offset <= 12; offset++) begin
      int bank = (offset + 12) % 4;
      int writer;
      release_t item;
      line = make_line(bank, 38 + (offset + 12) / 4, 300 + offset + 12);
      writer = owner_of({line, 3'd1});
      hold_fills[bank] = 1;
      read((writer + 1) % 4, {line, 3'd1}, 0, FLAG_EXACT);
      wait_for_miss(line, 0);
      item.line = line;
      item.beat = 3'd1;
      item.at_cycle = cycle + 30;
      fill_releases[bank].push_back(item);
      item.beat = 3'd0;
      item.at_cycle = cycle + 31 + pick(STREAM_TEST, 0, 20);
      fill_releases[bank].push_back(item);
      write(writer, {line, 3'd1}, random_be() | 16'h0100, cycle + 22 + offset);
      wait_releases(bank);
      hold_fills[bank] = 0;
      drain("write beside the fill of a waited beat");
      read((writer + 3) % 4, {line, 3'd1});
      drain("waited beat read-back");
    end
    note("fills: writes beside fills of waited beats done");
    sweep("fills");
  endtask

  // Reset in the middle of traffic, with the first access in the first ready cycle
  task automatic test_reset();
    bus_request_t status;
    status.write = 0;
    status.address = REGISTER_STATUS;
    status.data = 0;
    status.size = 3'd2;
    start_block();
    for (int round = 0; round < 4; round++) begin
      longint stop = cycle + pick(STREAM_TEST, 150, 600);
      bus_result_t result;
      randomize_knobs();
      if (round == 1) bus_write(REGISTER_CTRL, 32'h0);
      while (cycle < stop) begin
        for (int port = 0; port < PORTS; port++)
          while (stimulus[port].size() < 4) random_request(port, 0, 4, 24, 30, 5, cycle + pick(STREAM_TEST, 0, 2));
        @(negedge clk);
      end
      note($sformatf("reset: round %0d resets with %0d requests outstanding", round, outstanding));
      reset_block(round == 0 ? RESET_MIN_CYCLES : pick(STREAM_TEST, RESET_MIN_CYCLES, RESET_MIN_CYCLES + 5));
      default_knobs();
      if (round == 3) begin
        wait_cycles(20);
        note("reset: another reset in the middle of the walk");
        reset_block(RESET_MIN_CYCLES);
      end

      // Queue the first accesses and a STATUS read before the walk ends. In
      // the first round the read is offered from the edge that ends the reset.
      for (int port = 0; port < PORTS; port++) read(port, make_beat(port, 2 + round, 11, port));
      wait_cycles(round * 10);
      bus_requests.push_back(status);
      wait_open();
      for (int port = 0; port < PORTS; port++)
        if (requests[port][0].accept_cycle != port_open_cycle[port] + 1)
          fail($sformatf("net%0d first request after reset accepted at %0d, first credit at %0d", port,
                         requests[port][0].accept_cycle, port_open_cycle[port]));
      while (bus_results.size() == 0) @(negedge clk);
      result = bus_results.pop_front();
      note($sformatf("reset: STATUS read during the walk took %0d wait states and read %08h", result.waits, result.data));
      if (round == 0 && result.start_cycle != reset_release_cycle + RESET_STAGES)
        fail($sformatf("STATUS read offered as the reset ended was taken at %0d, the block left reset at %0d",
                       result.start_cycle, reset_release_cycle + RESET_STAGES));
      if (result.done_cycle < open_cycle - 3)
        fail($sformatf("STATUS read started in the walk completed at %0d, before the walk ended at %0d",
                       result.done_cycle, open_cycle));
      if (result.data[31:1] != 0) fail($sformatf("STATUS reads %08h", result.data));
      expect_register(REGISTER_CTRL, 32'h1, "CTRL after reset");
      drain("after reset");
      check_credits("after reset");
      check_counters("after reset");
    end

    // Resets of the shortest length while full FIFOs return their credits
    for (int round = 0; round < 8; round++) begin
      for (int bank = 0; bank < BANKS; bank++) hold_fills[bank] = 1;
      for (int step = 0; step < 150; step++)
        for (int port = 0; port < PORTS; port++)
          read(port, make_beat((port + step) % BANKS, 8 + step % 8, 30 + step + 200 * round, port));
      wait_cycles(200);
      for (int bank = 0; bank < BANKS; bank++) hold_fills[bank] = 0;
      wait_cycles(round * 3);
      note($sformatf("reset: shortest reset %0d with %0d requests outstanding", round, outstanding));
      reset_block(RESET_MIN_CYCLES);
      default_knobs();
      wait_open();
      drain("after a shortest reset");
      check_credits("after a shortest reset");
    end
    random_traffic(300, 0, 4, 24, 30, 5, 2);
    drain("reset");
    sweep("reset");
  endtask

  // Registers, counters and wait states
  task automatic test_ahb();
    bus_request_t status;
    bus_result_t result;
    bit [3:0] opcode [PORTS] = '{default: OPCODE_READ};
    bit [35:0] address [PORTS];
    bit [15:0] be [PORTS] = '{default: 16'h0};
    bit [32:0] line = make_line(1, 3, 9);
    bit [7:0] unlisted [5] = '{8'h14, 8'h18, 8'h40, 8'h80, 8'hfc};
    bit [7:0] counters [3] = '{REGISTER_REQ_COUNT, REGISTER_GROUP_COUNT, REGISTER_ACK_COUNT};
    status.write = 0;
    status.address = REGISTER_STATUS;
    status.data = 0;
    status.size = 3'd2;
    // Reads as the block leaves reset and in the middle of the walk are held until it ends
    @(negedge clk);
    rst_n = 1;
    bus_requests.push_back(status);
    wait_open();
    while (bus_results.size() == 0) @(negedge clk);
    result = bus_results.pop_front();
    note($sformatf("ahb: STATUS read started at %0d took %0d wait states, walk ended at %0d", result.start_cycle,
                   result.waits, open_cycle));
    if (result.start_cycle != reset_release_cycle + RESET_STAGES)
      fail($sformatf("STATUS read offered as the reset ended was taken at %0d, the block left reset at %0d",
                     result.start_cycle, reset_release_cycle + RESET_STAGES));
    if (result.done_cycle < open_cycle - 3)
      fail($sformatf("STATUS read started at %0d in the walk completed at %0d, before the walk ended at %0d",
                     result.start_cycle, result.done_cycle, open_cycle));

    // Control and status
    expect_register(REGISTER_STATUS, 32'h1, "STATUS");
    expect_register(REGISTER_CTRL, 32'h1, "CTRL reset value");
    bus_write(REGISTER_CTRL, 32'h0);
    expect_register(REGISTER_CTRL, 32'h0, "CTRL cleared");
    bus_write(REGISTER_CTRL, 32'hffff_ffff);
    expect_register(REGISTER_CTRL, 32'h1, "CTRL reserved bits");
    bus_write(REGISTER_CTRL, 32'h0, 3'd0);
    expect_register(REGISTER_CTRL, 32'h1, "CTRL after a byte write");
    bus_write(REGISTER_CTRL, 32'h0, 3'd1);
    expect_register(REGISTER_CTRL, 32'h1, "CTRL after a halfword write");
    expect_register(REGISTER_CTRL, 32'h1, "CTRL byte read", 3'd0);
    expect_register(8'h03, 32'h1, "CTRL at offset 3");
    bus_write(8'h02, 32'h0);
    expect_register(REGISTER_CTRL, 32'h0, "CTRL written at offset 2");
    bus_write(REGISTER_CTRL, 32'h1);
    bus_write(REGISTER_STATUS, 32'h0);
    expect_register(REGISTER_STATUS, 32'h1, "STATUS after a write");
    foreach (unlisted[position]) begin
      bus_write(unlisted[position], 32'hffff_ffff);
      expect_register(unlisted[position], 32'h0, "unlisted register");
    end
    expect_register(REGISTER_CTRL, 32'h1, "CTRL after unlisted writes");

    // Only a selected NONSEQ or SEQ address phase taken with HREADY high starts an access
    for (int step = 0; step < 6; step++) begin
      bus_request_t item;
      bit [31:0] expected;
      item.write = 1;
      item.address = REGISTER_CTRL;
      item.data = 32'h0;
      item.size = 3'd2;
      case (step)
        0: item.kind = 2;
        1: item.kind = 3;
        2: item.unselected = 1;
        3: begin
          item.hold = 3;
          item.withdraw = 1;
        end
        4: item.hold = 3;
        default: begin
          item.kind = 1;
          item.data = 32'h1;
        end
      endcase
      expected = step == 4 ? 32'h0 : 32'h1;
      bus_requests.push_back(item);
      while (bus_results.size() == 0) @(negedge clk);
      void'(bus_results.pop_front());
      expect_register(REGISTER_CTRL, expected, $sformatf("CTRL after address phase case %0d", step));
    end

    // Pipelined reads complete with no wait state
    for (int step = 0; step < 6; step++) bus_requests.push_back(status);
    while (bus_results.size() < 6) @(negedge clk);
    while (bus_results.size() > 0) begin
      result = bus_results.pop_front();
      if (result.waits != 0 || result.data != 32'h1) fail("back-to-back STATUS reads");
    end
    note("ahb: control and status done");

    // Counters
    clear_counters();
    check_counters("cleared");
    for (int step = 0; step < 10; step++) send(1, OPCODE_READ, {line, 3'(step % 8)}, 0, 0, 0, 0, 1);
    drain("counted reads");
    check_counters("ten reads");
    expect_register(REGISTER_GROUP_COUNT, 32'd10, "GROUP_COUNT of ten single reads");
    for (int port = 0; port < PORTS; port++) address[port] = {line, 3'(port)};
    send_together(4'b1111, opcode, address, be, 0);
    drain("one group");
    check_counters("one group");
    expect_register(REGISTER_GROUP_COUNT, 32'd11, "GROUP_COUNT after a four-read group");
    expect_register(REGISTER_REQ_COUNT, 32'd14, "REQ_COUNT after a four-read group");
    bus_write(REGISTER_CTRL, 32'h0);
    send_together(4'b1111, opcode, address, be, 0);
    drain("four groups");
    expect_register(REGISTER_GROUP_COUNT, 32'd15, "GROUP_COUNT with coalescing off");
    check_counters("coalescing off");
    bus_write(REGISTER_GROUP_COUNT, 32'h5);
    expect_register(REGISTER_GROUP_COUNT, 32'h0, "GROUP_COUNT cleared");
    expect_register(REGISTER_REQ_COUNT, 32'd18, "REQ_COUNT kept");
    bus_write(REGISTER_REQ_COUNT, 32'h5);
    bus_write(REGISTER_ACK_COUNT, 32'h5);
    expect_register(REGISTER_REQ_COUNT, 32'h0, "REQ_COUNT cleared");
    expect_register(REGISTER_ACK_COUNT, 32'h0, "ACK_COUNT cleared");

    // A read right behind a clearing write sees the cleared counter
    foreach (counters[position]) begin
      bus_request_t clear;
      bus_request_t check;
      clear.write = 1;
      clear.address = counters[position];
      clear.data = 32'h0;
      clear.size = 3'd2;
      check = clear;
      check.write = 0;
      bus_requests.push_back(clear);
      bus_requests.push_back(check);
      while (bus_results.size() < 2) @(negedge clk);
      void'(bus_results.pop_front());
      result = bus_results.pop_front();
      if (result.data != 0)
        fail($sformatf("counter %02h reads %0d right after a clearing write", counters[position], result.data));
    end
    bus_write(REGISTER_CTRL, 32'h1);
    accepted_since_clear = 0;
    acked_since_clear = 0;
    send_together(4'b1111, opcode, address, be, 0);
    drain("group after the clears");
    check_counters("group after the clears");
    expect_register(REGISTER_GROUP_COUNT, 32'd1, "GROUP_COUNT after the clears");

    // A write of CTRL.COALESCE changes only the groups formed after its data phase
    begin
      bus_request_t control;
      bit [31:0] groups_before;
      bit [31:0] groups_after;
      int separate = 0;
      control.write = 1;
      control.address = REGISTER_CTRL;
      control.data = 32'h0;
      control.size = 3'd2;
      for (int offset = -8; offset <= 8; offset++) begin
        longint start;
        bus_write(REGISTER_CTRL, 32'h1);
        bus_read(REGISTER_GROUP_COUNT, groups_before);
        start = cycle + 10;
        for (int port = 0; port < PORTS; port++) send(port, OPCODE_READ, address[port], 0, 0, start + offset);
        while (cycle < start) @(negedge clk);
        bus_requests.push_back(control);
        while (bus_results.size() == 0) @(negedge clk);
        void'(bus_results.pop_front());
        drain("group beside a CTRL write");
        bus_read(REGISTER_GROUP_COUNT, groups_after);
        if (groups_after - groups_before == 4) separate++;
        else if (groups_after - groups_before != 1 || separate > 0)
          fail($sformatf("four reads offered %0d cycles from a CTRL write made %0d groups after %0d separate rounds",
                         offset, groups_after - groups_before, separate));
      end
      note($sformatf("ahb: reads offered from %0d cycles after the CTRL write was queued were not coalesced", 9 - separate));
      if (separate == 0 || separate == 17) fail("the CTRL write never fell between the groups of the sweep");
      bus_write(REGISTER_CTRL, 32'h1);
    end
    random_traffic(200, 0, 2, 20, 30, 5, 2);
    drain("counted traffic");
    check_counters("traffic");
    note("ahb: counters done");

    // Reset returns the registers to their reset values
    reset_block(RESET_MIN_CYCLES);
    wait_open();
    expect_register(REGISTER_CTRL, 32'h1, "CTRL after reset");
    check_counters("after reset");
  endtask

  // Tests for the design review's findings
  task automatic test_review();
    bit [32:0] line;
    bit [32:0] other;
    longint start;
    longint evicts;
    int source;
    int writer;
    start_block();

    // Two misses to one set one cycle apart, then the whole row, then dirty victims
    start = cycle + 4;
    read(0, {make_line(3, 12, 0), 3'd0}, start);
    read(1, {make_line(3, 12, 1), 3'd0}, start + 1);
    drain("two misses");
    read(2, {make_line(3, 12, 0), 3'd1});
    read(3, {make_line(3, 12, 1), 3'd1});
    drain("two hits");
    expect_misses(make_line(3, 12, 0), 0, 1, "back-to-back misses to one set");
    expect_misses(make_line(3, 12, 1), 0, 1, "back-to-back misses to one set");
    start = cycle + 4;
    for (int tag = 2; tag < 16; tag++) read(tag % 4, {make_line(3, 12, tag), 3'd0}, start + tag / 4);
    drain("sixteen misses");
    for (int tag = 0; tag < 16; tag++) begin
      line = make_line(3, 12, tag);
      write(owner_of({line, 3'd1}), {line, 3'd1}, 16'hffff);
    end
    drain("sixteen write hits");
    for (int tag = 0; tag < 16; tag++) expect_misses(make_line(3, 12, tag), 0, 1, "a full set");
    start = cycle + 4;
    for (int tag = 16; tag < 32; tag++) read(tag % 4, {make_line(3, 12, tag), 3'd4}, start + tag / 4);
    drain("sixteen dirty victims");
    for (int tag = 0; tag < 16; tag++) read(tag % 4, {make_line(3, 12, tag), 3'd1});
    drain("victims read back");
    note("review: back-to-back misses to one set done");

    // A write hit followed by a miss in the same set
    for (int round = 0; round < 4; round++) begin
      line = make_line(2, 13, 40 + round);
      read(0, {line, 3'd0});
      drain("resident line");
      start = cycle + 4;
      write(owner_of({line, 3'd0}), {line, 3'd0}, 16'hff00, start);
      read(1, {make_line(2, 13, 60 + round), 3'd0}, start + 1 + round % 2);
      drain("write hit then miss");
      for (int tag = 80; tag < 100; tag++) read(tag % 4, {make_line(2, 13, tag + 20 * round), 3'd0});
      drain("evict the written line");
      read(2, {line, 3'd0});
      drain("written line read back");
    end
    note("review: write hit then miss done");

    // A read then a write of one beat of a missing line from one port
    for (int round = 0; round < 4; round++) begin
      line = make_line(0, 40, 10 + round);
      writer = owner_of({line, 3'd2});
      hold_fills[0] = 1;
      start = cycle + 4;
      read(writer, {line, 3'd2}, start, FLAG_EXACT);
      write(writer, {line, 3'd2}, round == 0 ? 16'hffff : random_be() | 16'h0001, start + 1);
      if (round % 2 == 1) read((writer + 1) % 4, {line, 3'd2}, start + 1);
      read(writer, {line, 3'd2}, start + 2 + round, FLAG_EXACT);
      wait_cycles(60);
      source = find_request(writer, {line, 3'd2}, OPCODE_WRITE, start);
      if (source >= 0 && requests[writer][source].acked)
        fail("a write to a beat with an older waiting read was performed before the read");
      hold_fills[0] = 0;
      drain("read then write");
    end
    note("review: read then write on a missing line done");

    // Sector 0, then 1, then 0 of a missing line, and sequential beats through another
    line = make_line(1, 41, 5);
    other = make_line(1, 42, 6);
    start = cycle + 4;
    read(2, {line, 3'd0}, start);
    read(2, {line, 3'd2}, start + 1);
    read(2, {line, 3'd1}, start + 2);
    for (int beat = 0; beat < 8; beat++) read(3, {other, 3'(beat)}, start + beat);
    drain("sectors through a missing line");
    expect_misses(line, 0, 1, "sector 0, 1, 0");
    expect_misses(line, 1, 1, "sector 0, 1, 0");
    for (int sector = 0; sector < 4; sector++) expect_misses(other, sector, 1, "sequential beats");
    evicts = evict_count[1];
    read(0, {line, 3'd4});
    drain("sector miss on a resident line");
    write(owner_of({line, 3'd0}), {line, 3'd0}, 16'h00ff);
    drain("dirty sector");
    read(1, {line, 3'd6});
    drain("sector miss on a dirty line");
    read(3, {line, 3'd0});
    read(0, {line, 3'd4});
    drain("sector misses read back");
    expect_misses(line, 0, 1, "sector miss");
    expect_misses(line, 2, 1, "sector miss");
    expect_misses(line, 3, 1, "sector miss");
    if (evict_count[1] != evicts) fail("a sector miss on a resident line sent an evict");
    note("review: sector misses done");

    // Misses to victims whose write-backs are slow
    writeback_delay_min = 150;
    writeback_delay_max = 250;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 0; tag < 16; tag++) begin
        line = make_line(bank, 44, tag);
        write(owner_of({line, 3'd3}), {line, 3'd3}, 16'hffff);
      end
      drain("dirty lines");
      start = cycle + 4;
      for (int tag = 16; tag < 32; tag++) read(tag % 4, {make_line(bank, 44, tag), 3'd0}, start + (tag - 16) / 4);
      for (int tag = 0; tag < 16; tag++) read(tag % 4, {make_line(bank, 44, tag), 3'd3}, start + 5 + tag / 4);
      drain("victims with slow write-backs");
    end
    default_knobs();
    note("review: slow write-backs done");

    // Write, retire and reuse of entries
    for (int round = 0; round < 40; round++) begin
      int bank = round % 4;
      line = make_line(bank, 45, 300 + round);
      write(owner_of({line, 3'(round % 8)}), {line, 3'(round % 8)}, 16'(draw(STREAM_TEST)) | 16'h0100);
      drain("write to a missing line");
      other = make_line(bank, 46, 400 + round);
      for (int beat = 0; beat < 8; beat++) read(beat % 4, {other, 3'(beat)});
      read(0, {line, 3'(round % 8)});
      drain("entry reused");
    end
    note("review: entry reuse done");
    sweep("review");
    test_models();
    test_credit_waiter();
    reset_block(RESET_MIN_CYCLES);
    wait_open();
    default_knobs();
    test_replacement();
    test_folds();
    test_victim_ahead();
    test_victim_tag();
  endtask

  // Directed tests from the protocol models' counterexamples, all in bank 0, set 0
  string model_run;
  string model_name;
  longint model_accepted;
  longint model_acked;

  function automatic bit [32:0] line_a();
    return make_line(0, 0, 0);
  endfunction

  function automatic bit [32:0] line_b();
    return make_line(0, 0, 1);
  endfunction

  function automatic bit [32:0] line_c(int k);
    return make_line(0, 0, 2 + k);
  endfunction

  function automatic void model_fail(string message);
    fail({model_name, ": ", message});
  endfunction

  // Start each test from a reset, with the next level answering after 20 cycles and write-backs after 10
  task automatic model_begin(string name);
    reset_block(RESET_MIN_CYCLES);
    wait_open();
    default_knobs();
    array_delay_max = 0;
    writeback_delay_min = 10;
    writeback_delay_max = 10;
    fill_delay_min = 20;
    fill_delay_max = 20;
    miss_ready_percent = 100;
    fill_gap_percent = 0;
    commands_seen.delete();
    misses_seen.delete();
    fills_seen.delete();
    dones_seen.delete();
    recording = 1;
    model_name = name;
    test_name = {model_run, " ", name};
    model_accepted = accepted_count.sum() with (longint'(item));
    model_acked = acked_count.sum() with (longint'(item));
  endtask

  function automatic longint accepted_in_test();
    return (accepted_count.sum() with (longint'(item))) - model_accepted;
  endfunction

  function automatic longint acked_in_test();
    return (acked_count.sum() with (longint'(item))) - model_acked;
  endfunction

  // Read back every beat written in the test, then count the acknowledgements
  task automatic model_end();
    bit [35:0] beats [$];
    drain(model_name);
    foreach (version_count[beat_address]) beats.push_back(beat_address);
    foreach (beats[position]) read(0, beats[position], 0, FLAG_EXACT);
    drain({model_name, " read-back"});
    if (acked_in_test() != accepted_in_test())
      model_fail($sformatf("%0d requests accepted, %0d acknowledged", accepted_in_test(), acked_in_test()));
    recording = 0;
    test_name = model_run;
    note({model_name, " passed"});
  endtask

  // Wait until every request is done while held fills stay out
  task automatic settle(string what);
    longint start = cycle;
    int still = 0;
    while (still < 20) begin
      @(negedge clk);
      if (queued() == 0 && outstanding == 0 && array_queued[0] == 0) still++;
      else still = 0;
      if (cycle - start > 5000) model_fail($sformatf("%s did not settle: %0d requests outstanding", what, outstanding));
    end
  endtask

  task automatic wait_accepted(int port, bit [35:0] beat_address, bit [3:0] opcode, longint since, output longint at);
    longint start = cycle;
    int source = -1;
    while (source < 0) begin
      @(negedge clk);
      source = find_request(port, beat_address, opcode, since);
      if (cycle - start > 500) model_fail($sformatf("port %0d request to %09h never accepted", port, beat_address));
    end
    at = requests[port][source].accept_cycle;
  endtask

  task automatic wait_returned(int port, bit [35:0] beat_address, longint since);
    longint start = cycle;
    int source = find_request(port, beat_address, OPCODE_READ, since);
    while (source < 0 || !requests[port][source].returned) begin
      @(negedge clk);
      source = find_request(port, beat_address, OPCODE_READ, since);
      if (cycle - start > 1000) model_fail($sformatf("port %0d read of %09h never returned", port, beat_address));
    end
  endtask

  // Release both beats of a held sector, the given beat last
  function automatic void release_sector(bit [32:0] line, int sector, longint at, int last_beat);
    release_t item;
    item.line = line;
    item.beat = 3'(sector * 2 + (last_beat % 2 == 0 ? 1 : 0));
    item.at_cycle = at - 1;
    fill_releases[0].push_back(item);
    item.beat = 3'(last_beat);
    item.at_cycle = at;
    fill_releases[0].push_back(item);
  endfunction

  // Read each line once from one port, in order
  task automatic read_lines(int first, int last);
    for (int k = first; k <= last; k++) begin
      read(0, {line_c(k), 3'd0});
      settle("set fill");
    end
  endtask

  // Way of a line from the access commands that returned its data
  function automatic int way_read(bit [32:0] line, int from);
    for (int position = from; position < commands_seen.size(); position++)
      if (commands_seen[position].opcode == COMMAND_ACCESS)
        for (int port = 0; port < PORTS; port++)
          if (commands_seen[position].dest_valid[port] && commands_seen[position].dest_line[port] == line)
            return int'(commands_seen[position].way);
    return -1;
  endfunction

  // Line of each fill command, from the fill beats in the order the bank took them
  function automatic void fill_lines(output bit [32:0] lines [$], output int positions [$]);
    int taken = 0;
    lines.delete();
    positions.delete();
    foreach (commands_seen[position])
      if (commands_seen[position].opcode == COMMAND_FILL) begin
        bit [32:0] line = '1;
        if (taken >= fills_seen.size()) model_fail("bench: more fill commands than fill beats taken");
        if (fills_seen[taken].beat != commands_seen[position].beat)
          model_fail($sformatf("bench: fill command %0d writes beat %0d, fill beat %0d was taken", taken,
                               commands_seen[position].beat, fills_seen[taken].beat));
        foreach (misses_seen[miss])
          if (misses_seen[miss].entry == fills_seen[taken].entry && misses_seen[miss].cycle <= fills_seen[taken].cycle)
            line = misses_seen[miss].line;
        lines.push_back(line);
        positions.push_back(position);
        taken++;
      end
  endfunction

  // Position of the first evict of a line, or -1
  function automatic int evict_of(bit [32:0] line);
    foreach (commands_seen[position])
      if (commands_seen[position].opcode == COMMAND_EVICT && commands_seen[position].set == 6'(set_of_line(line)) &&
          commands_seen[position].tag == line[32:8])
        return position;
    return -1;
  endfunction

  // M1: a read of a kept sector during a sector miss is served from the array, not fetched again
  task automatic model_m1();
    bit [32:0] a = line_a();
    longint asked;
    model_begin("model_m1");
    write(0, {a, 3'd0}, 16'h00ff);
    drain("model_m1 write miss");
    fill_delay_min = 50;
    fill_delay_max = 50;
    read(0, {a, 3'd2});
    wait_for_miss(a, 1);
    asked = cycle;
    read(1, {a, 3'd0}, 0, FLAG_EXACT);
    drain("model_m1 sector miss");
    foreach (fills_seen[position])
      if (fills_seen[position].beat == 3'd2)
        note($sformatf("model_m1: A beat 0 read at cycle %0d, sector 1 filled at %0d",
                       requests[1][find_request(1, {a, 3'd0}, OPCODE_READ, asked)].command_cycle, fills_seen[position].cycle));
    model_end();
    if (misses_of(a, 0) != 1) model_fail($sformatf("A sector 0 was fetched %0d times, once expected", misses_of(a, 0)));
  endtask

  // M2: a write to a filled beat of an open entry makes its sector dirty
  task automatic model_m2();
    bit [32:0] a = line_a();
    longint start;
    int evict;
    int extra = 0;
    model_begin("model_m2");
    line_held[0] = 1;
    held_line[0] = a;
    start = cycle + 4;
    read(0, {a, 3'd0}, start, FLAG_EXACT);
    write(0, {a, 3'd2}, 16'hffff, start + 1);
    wait_for_miss(a, 0);
    wait_for_miss(a, 1);
    release_sector(a, 0, cycle + 1, 1);
    release_sector(a, 1, cycle + 50, 3);
    wait_returned(0, {a, 3'd0}, start);
    write(1, {a, 3'd0}, 16'hffff);
    wait_releases(0);
    line_held[0] = 0;
    drain("model_m2 open entry");

    // Fill the set behind A, then miss until A is the victim
    read_lines(0, 15);
    evict = evict_of(a);
    while (evict < 0 && extra < 16) begin
      read_lines(16 + extra, 16 + extra);
      evict = evict_of(a);
      extra++;
    end
    drain("model_m2 evict");
    if (evict < 0) model_fail("A was never evicted");
    if (commands_seen[evict].sectors != 4'b0011)
      model_fail($sformatf("evict of A carries sectors %04b, 0011 expected", commands_seen[evict].sectors));
    for (int beat = 0; beat < 4; beat += 2)
      if (next_value({a, 3'(beat)}) != current_value({a, 3'(beat)}))
        model_fail($sformatf("next level holds %032h for A beat %0d, %032h was written", next_value({a, 3'(beat)}),
                             beat, current_value({a, 3'(beat)})));
    note($sformatf("model_m2: A evicted by the miss of C%0d", 15 + extra));
    model_end();
  endtask

  // M3: a read behind a released write returns the write, whatever the fill's timing
  task automatic model_m3();
    bit [32:0] a = line_a();
    longint start;
    longint first;
    longint written;
    longint second;
    // The miss leaves about nine cycles after the first read, so the sweep runs past that
    for (int delay = 0; delay <= 12; delay++) begin
      model_begin($sformatf("model_m3 fill %0d", delay));
      line_held[0] = 1;
      held_line[0] = a;
      start = cycle + 4;
      read(0, {a, 3'd2}, start, FLAG_EXACT);
      write(0, {a, 3'd2}, 16'hffff, start + 1);
      read(0, {a, 3'd2}, start + 2, FLAG_EXACT);
      wait_accepted(0, {a, 3'd2}, OPCODE_READ, start, first);
      wait_accepted(0, {a, 3'd2}, OPCODE_WRITE, start, written);
      wait_accepted(0, {a, 3'd2}, OPCODE_READ, first + 1, second);
      if (written != first + 1 || second != first + 2)
        model_fail($sformatf("bench: read, write and read accepted at %0d, %0d and %0d", first, written, second));
      release_sector(a, 1, second + delay, 3);
      wait_releases(0);
      line_held[0] = 0;
      model_end();
    end
  endtask

  // M4: an atomic miss followed by three groups of four reads
  task automatic model_m4();
    bit [32:0] a = line_a();
    longint start;
    longint first;
    longint at;
    model_begin("model_m4");
    start = cycle + 4;
    atomic(0, {a, 3'd0}, 16'hffff, start, FLAG_EXACT);
    for (int step = 1; step <= 3; step++)
      for (int port = 0; port < PORTS; port++) read(port, {a, 3'd0}, start + step, FLAG_EXACT);
    wait_accepted(0, {a, 3'd0}, OPCODE_ATOMIC, start, first);
    for (int step = 1; step <= 3; step++)
      for (int port = 0; port < PORTS; port++) begin
        wait_accepted(port, {a, 3'd0}, OPCODE_READ, first + step, at);
        if (at != first + step)
          model_fail($sformatf("bench: port %0d read %0d accepted %0d cycles after the atomic", port, step, at - first));
      end
    drain("model_m4 groups");
    if (acked_in_test() != 13) model_fail($sformatf("%0d acknowledgements, 13 expected", acked_in_test()));
    model_end();
  endtask

  // M5: a miss that takes the way of an entry retiring at the same time evicts its dirty sector
  task automatic model_m5();
    bit [32:0] a = line_a();
    bit [32:0] b = line_b();
    bit [32:0] lines [$];
    int positions [$];
    longint start;
    int way_a;
    int way_b;
    int first_b;
    int evict;
    int taken = 0;

    // Sweep a few cycles past each end, where A retires well before or after B decides
    for (int delay = -3; delay <= 9; delay++) begin
      model_begin($sformatf("model_m5 fill %0d", delay));
      read_lines(0, 15);
      line_held[0] = 1;
      held_line[0] = a;
      write(0, {a, 3'd0}, 16'hffff);
      wait_for_miss(a, 0);
      settle("model_m5 write miss");

      // Touch every other way once, C0 last since A may have taken its way
      read_lines(1, 15);
      read_lines(0, 0);
      start = cycle + 4;
      read(1, {b, 3'd0}, start);
      release_sector(a, 0, start + delay, 0);
      wait_releases(0);
      line_held[0] = 0;
      drain("model_m5 retire against a miss");
      if (find_request(1, {b, 3'd0}, OPCODE_READ, start) < 0 ||
          requests[1][find_request(1, {b, 3'd0}, OPCODE_READ, start)].accept_cycle != start)
        model_fail("bench: B's read was not accepted in the planned cycle");

      // Ways of A and B from their fill commands
      fill_lines(lines, positions);
      way_a = -1;
      way_b = -1;
      first_b = -1;
      foreach (lines[index]) begin
        if (lines[index] == a) way_a = int'(commands_seen[positions[index]].way);
        if (lines[index] == b && first_b < 0) begin
          way_b = int'(commands_seen[positions[index]].way);
          first_b = positions[index];
        end
      end
      if (way_a < 0 || way_b < 0) model_fail("bench: no fill command of A or B");
      if (way_a == way_b) begin
        taken++;
        evict = evict_of(a);
        if (evict < 0 || evict > first_b)
          model_fail($sformatf("B took A's way %0d without an evict of A ahead of its fill", way_a));
        if (commands_seen[evict].way != 4'(way_a) || commands_seen[evict].sectors != 4'b0001)
          model_fail($sformatf("evict of A from way %0d with sectors %04b, way %0d and sectors 0001 expected",
                               commands_seen[evict].way, commands_seen[evict].sectors, way_a));
      end
      note($sformatf("model_m5: fill %0d cycles after B, A in way %0d, B in way %0d", delay, way_a, way_b));
      model_end();
    end
    note($sformatf("model_m5: B took A's way at %0d of 13 fill times", taken));
  endtask

  // R1: two misses to one set in consecutive cycles both stay resident
  task automatic model_r1();
    bit [32:0] a = line_a();
    bit [32:0] b = line_b();
    longint start;
    model_begin("model_r1");
    start = cycle + 4;
    write(0, {a, 3'd0}, 16'hffff, start);
    read(0, {b, 3'd0}, start + 1);
    drain("model_r1 misses");
    read(1, {a, 3'd0}, 0, FLAG_LATENCY);
    drain("model_r1 A");
    read(2, {b, 3'd0}, 0, FLAG_LATENCY);
    drain("model_r1 B");
    for (int line = 0; line < 2; line++)
      if (misses_of(line == 0 ? a : b, 0) != 1)
        model_fail($sformatf("%s sector 0 fetched %0d times, once expected", line == 0 ? "A" : "B",
                             misses_of(line == 0 ? a : b, 0)));
    note($sformatf("model_r1: A in way %0d, B in way %0d", way_read(a, 0), way_read(b, 0)));
    if (way_read(a, 0) < 0 || way_read(a, 0) / 8 != way_read(b, 0) / 8)
      model_fail($sformatf("bench: A and B took ways %0d and %0d, not in one tag row", way_read(a, 0), way_read(b, 0)));
    model_end();
  endtask

  // R2: a write behind a waiting read of its beat is not seen by the read
  task automatic model_r2();
    bit [32:0] a = line_a();
    longint start;
    model_begin("model_r2");
    start = cycle + 4;
    read(0, {a, 3'd2}, start, FLAG_EXACT);
    write(0, {a, 3'd2}, 16'h8000, start + 1);
    model_end();
  endtask

  // R3a: a write to a sector the entry has not asked for adds the sector
  task automatic model_r3a();
    bit [32:0] a = line_a();
    longint start;
    model_begin("model_r3a");
    start = cycle + 4;
    read(0, {a, 3'd2}, start);
    write(0, {a, 3'd0}, 16'h0100, start + 1);
    model_end();
    if (misses_of(a, 0) != 1) model_fail($sformatf("A sector 0 fetched %0d times, once expected", misses_of(a, 0)));
  endtask

  // R3b: a sector miss stays on the line's way
  task automatic model_r3b();
    bit [32:0] a = line_a();
    int from;
    int way = -1;
    model_begin("model_r3b");
    write(0, {a, 3'd0}, 16'hffff);
    drain("model_r3b write miss");
    from = commands_seen.size();
    read(0, {a, 3'd2});
    model_end();
    for (int position = from; position < commands_seen.size(); position++) begin
      if (commands_seen[position].opcode == COMMAND_EVICT)
        model_fail($sformatf("evict of way %0d after a sector miss", commands_seen[position].way));
      if (commands_seen[position].opcode == COMMAND_ACCESS)
        for (int port = 0; port < PORTS; port++)
          if (commands_seen[position].dest_valid[port] && commands_seen[position].dest_line[port] == a) begin
            if (way >= 0 && commands_seen[position].way != 4'(way))
              model_fail($sformatf("A read from way %0d and way %0d", way, commands_seen[position].way));
            way = int'(commands_seen[position].way);
          end
    end
    if (way < 0) model_fail("bench: no access command for A");
  endtask

  // R4: a read of a victim waits for its write-back before it misses
  task automatic model_r4();
    bit [32:0] a = line_a();
    bit [32:0] b = line_b();
    longint start;
    int evict;
    int done = -1;
    int earlier = 0;
    longint miss_cycle = -1;
    model_begin("model_r4");
    write(0, {a, 3'd0}, 16'hffff);
    drain("model_r4 dirty A");
    read_lines(0, 14);
    drain("model_r4 full set");
    if (evict_of(a) >= 0) model_fail("bench: A was evicted before B's miss");
    writeback_delay_min = 100;
    writeback_delay_max = 100;
    start = cycle + 4;
    read(1, {b, 3'd0}, start);
    read(0, {a, 3'd0}, start + 1, FLAG_EXACT);
    drain("model_r4 victim read");
    evict = evict_of(a);
    if (evict < 0) model_fail("bench: B's miss did not evict A, the oldest line");
    for (int position = 0; position < evict; position++)
      if (commands_seen[position].opcode == COMMAND_EVICT) earlier++;
    if (earlier >= dones_seen.size()) model_fail("no evict_done for the evict of A");
    foreach (misses_seen[position])
      if (misses_seen[position].line == a && misses_seen[position].cycle > commands_seen[evict].cycle && miss_cycle < 0)
        miss_cycle = misses_seen[position].cycle;
    if (miss_cycle < 0) model_fail("no miss for A after its evict");
    if (miss_cycle < dones_seen[earlier])
      model_fail($sformatf("miss for A at cycle %0d, its write-back accepted at %0d", miss_cycle, dones_seen[earlier]));
    model_end();
  endtask

  // R5: reads behind an atomic miss fill the wait buffer and are all served
  task automatic model_r5();
    bit [32:0] a = line_a();
    longint start;
    model_begin("model_r5");
    line_held[0] = 1;
    held_line[0] = a;
    start = cycle + 4;
    atomic(1, {a, 3'd0}, 16'hffff, start, FLAG_EXACT);
    for (int step = 1; step <= 12; step++) read(0, {a, 3'd0}, start + step, FLAG_EXACT);
    wait_for_miss(a, 0);
    release_sector(a, 0, cycle + 50, 1);
    wait_releases(0);
    line_held[0] = 0;
    drain("model_r5");
    if (acked_in_test() != 13) model_fail($sformatf("%0d acknowledgements, 13 expected", acked_in_test()));
    model_end();
  endtask

  // R6: two writes to one beat of a missing line, whatever the fill's timing
  task automatic model_r6(string name, int gap);
    bit [32:0] a = line_a();
    longint start;
    longint first;
    longint second;
    for (int delay = 0; delay <= 12; delay++) begin
      model_begin($sformatf("%s fill %0d", name, delay));
      line_held[0] = 1;
      held_line[0] = a;
      start = cycle + 4;
      write(0, {a, 3'd2}, 16'h00ff, start);
      write(0, {a, 3'd2}, 16'h0ff0, start + gap);
      wait_accepted(0, {a, 3'd2}, OPCODE_WRITE, start, first);
      wait_accepted(0, {a, 3'd2}, OPCODE_WRITE, first + 1, second);
      if (second != first + gap)
        model_fail($sformatf("bench: writes accepted at %0d and %0d, %0d apart expected", first, second, gap));
      release_sector(a, 1, second + delay, 2);
      wait_releases(0);
      line_held[0] = 0;
      model_end();
    end
  endtask

  // R7: an entry reused for another line fills it without the old line's bytes
  task automatic model_r7();
    bit [32:0] a = line_a();
    bit [32:0] b = line_b();
    model_begin("model_r7");
    write(1, {a, 3'd0}, 16'h0100);
    drain("model_r7 write miss");
    read(0, {b, 3'd0}, 0, FLAG_EXACT);
    drain("model_r7 read miss");
    if (misses_seen.size() == 2)
      note($sformatf("model_r7: A in entry %0d, B in entry %0d", misses_seen[0].entry, misses_seen[1].entry));
    model_end();
  endtask

  task automatic test_models();
    model_run = test_name;
    model_m1();
    model_m2();
    model_m3();
    model_m4();
    model_m5();
    model_r1();
    model_r2();
    model_r3a();
    model_r3b();
    model_r4();
    model_r5();
    model_r6("model_r6a", 1);
    model_r6("model_r6b", 2);
    model_r7();
  endtask

  // A waiting read whose port has no acknowledgement credit left. In every bank an atomic
  // miss and the port-1 reads behind it fill the wait buffer, so the input queue stops with
  // port-0 hits in it. The atomics' fills release all four queues together, and port 0's
  // queue then takes acknowledgements from four banks while it drains one a cycle. A fill
  // reaches bank 1's entry with a port-0 waiter while bank 1 holds all its port-0 credits.
  task automatic credit_waiter_round(int round, int fill_delay, output bit waited_for_credit);
    int stream = 200;
    int blockers = 4;
    int order [BANKS] = '{0, 2, 3, 1};
    int weighted [6] = '{1, 0, 1, 2, 1, 3};
    bit [32:0] blocked [BANKS];
    bit [32:0] resident [BANKS];
    bit [32:0] waited;
    bit [35:0] waiter;
    longint start;
    longint at;
    longint fill_cycle = -1;
    longint served_cycle = -1;
    int fill_held = -1;
    int first_after = -1;
    int later = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      blocked[bank] = make_line(bank, 16 + round, 30 + bank);
      resident[bank] = make_line(bank, 24 + round, 40 + bank);
      read(0, {resident[bank], 3'd0});
    end
    drain("credit_waiter resident lines");
    array_delay_max = 0;
    miss_ready_percent = 100;
    fill_gap_percent = 0;
    for (int bank = 0; bank < BANKS; bank++) hold_fills[bank] = 1;
    traced_commands.delete();
    traced_bank = 1;

    // Queue a read miss in bank 1, atomic misses with port-1 reads behind them, then port 0's hits
    start = cycle + 4;
    waited = make_line(1, 32 + round, 60);
    waiter = {waited, 3'd3};
    read(0, waiter, start, FLAG_EXACT);
    for (int bank = 0; bank < BANKS; bank++) atomic(1, {blocked[bank], 3'd0}, 16'hffff, start + 4);
    for (int step = 0; step < blockers * BANKS; step++) read(1, {blocked[step % BANKS], 3'(step / BANKS % 2)}, start + 4);
    for (int step = 0; step < stream; step++) begin
      int bank = step < 8 * BANKS ? order[step % BANKS] : weighted[step % 6];
      read(0, {resident[bank], 3'(step / 6 % 2)}, start + 4 + blockers * BANKS + 8);
    end
    for (int bank = 0; bank < BANKS; bank++) wait_for_miss(blocked[bank], 0);
    wait_for_miss(waited, 1);
    wait_cycles(150);

    // Release the atomics' fills together, and the waited beat once the acknowledgements back up
    at = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++)
      for (int beat = 0; beat < 2; beat++) begin
        release_t item;
        item.line = blocked[bank];
        item.beat = 3'(beat);
        item.at_cycle = at;
        fill_releases[bank].push_back(item);
      end
    for (int beat = 3; beat >= 2; beat--) begin
      release_t item;
      item.line = waited;
      item.beat = 3'(beat);
      item.at_cycle = at + fill_delay;
      fill_releases[1].push_back(item);
    end
    for (int bank = 0; bank < BANKS; bank++) wait_releases(bank);
    wait_cycles(40);
    default_knobs();
    drain("credit_waiter");
    traced_bank = -1;
    if (verbose)
      foreach (traced_commands[position])
        $display("[%0d] bank 1 command opcode %0d dest %b port-0 credits held %0d", traced_commands[position].cycle,
                 traced_commands[position].opcode, traced_commands[position].dest_valid, traced_commands[position].held[0]);

    // Find the waited beat's fill command and the access command that served the waiter
    foreach (traced_commands[position]) begin
      bank_command_t item;
      item = traced_commands[position];
      if (item.opcode == COMMAND_FILL && item.set == 6'(set_of_line(waited)) && item.beat == 3'd3 && fill_cycle < 0) begin
        fill_cycle = item.cycle;
        fill_held = int'(item.held[0]);
      end
      if (item.opcode == COMMAND_ACCESS && item.dest_valid[0] && item.dest_address[0] == waiter) begin
        if (served_cycle >= 0) fail("credit_waiter: the waiting read was served twice");
        served_cycle = item.cycle;
      end
    end
    if (fill_cycle < 0 || served_cycle < 0) fail("credit_waiter: no fill command or no access command for the waited beat");

    // Check that the first port-0 access from four cycles after the fill on is the waiter's
    foreach (traced_commands[position])
      if (traced_commands[position].opcode == COMMAND_ACCESS && traced_commands[position].dest_valid[0] &&
          traced_commands[position].cycle >= fill_cycle + 4) begin
        if (first_after < 0) first_after = position;
        if (traced_commands[position].cycle > served_cycle) later++;
      end
    note($sformatf("credit_waiter: round %0d, fill command at %0d with %0d port-0 reads of bank 1 unacknowledged, waiter served %0d cycles later, %0d port-0 reads of bank 1 after it",
                   round, fill_cycle, fill_held, served_cycle - fill_cycle, later));
    if (served_cycle < fill_cycle + 4)
      fail($sformatf("credit_waiter: the waiter was served %0d cycles after its fill command, four at the earliest",
                     served_cycle - fill_cycle));
    if (traced_commands[first_after].cycle != served_cycle)
      fail($sformatf("credit_waiter: a port-0 read of bank 1 took a returned credit at %0d ahead of the ready waiter",
                     traced_commands[first_after].cycle));
    if (later == 0) fail("bench: no port-0 read of bank 1 was waiting for a credit behind the waiter");
    waited_for_credit = served_cycle > fill_cycle + 4;
  endtask

  // Bank 1 gets a port-0 credit back every fourth cycle, so four fill times meet every phase
  task automatic test_credit_waiter();
    bit waited_for_credit;
    int waits = 0;
    longint accepted_before [PORTS];
    longint acked_before [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      accepted_before[port] = accepted_count[port];
      acked_before[port] = acked_count[port];
    end
    for (int round = 0; round < 4; round++) begin
      credit_waiter_round(round, 40 + round, waited_for_credit);
      if (waited_for_credit) waits++;
    end
    note($sformatf("credit_waiter: port-0 reads unacknowledged at most %0d, %0d, %0d and %0d in banks 0 to 3, the waiter waited for a credit in %0d of 4 rounds",
                   acks_held_most[0][0], acks_held_most[1][0], acks_held_most[2][0], acks_held_most[3][0], waits));
    if (waits == 0) fail("bench: the waiter found a free credit in every round, so the credits were never all held");
    for (int port = 0; port < PORTS; port++)
      if (acked_count[port] - acked_before[port] != accepted_count[port] - accepted_before[port])
        fail($sformatf("credit_waiter: port %0d had %0d requests accepted and %0d acknowledged", port,
                       accepted_count[port] - accepted_before[port], acked_count[port] - acked_before[port]));
  endtask

  // Replacement by age in sets 50 and 51 of every bank, filled one line at a time so that
  // the ages follow the tags
  task automatic test_replacement();
    bit [32:0] order [BANKS][$];
    bit [32:0] victim;
    bit [32:0] newer;
    longint start;
    for (int tag = 0; tag < 16; tag++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read(bank, {make_line(bank, 50, 600 + tag), 3'd0});
        read((bank + 2) % PORTS, {make_line(bank, 51, 600 + tag), 3'd0});
        order[bank].push_back(make_line(bank, 51, 600 + tag));
      end
      drain("set fill");
    end

    // Hit the oldest line, then miss: the next oldest goes
    for (int bank = 0; bank < BANKS; bank++) read(bank, {make_line(bank, 50, 600), 3'd1});
    drain("hit on the oldest line");
    for (int bank = 0; bank < BANKS; bank++) read(bank, {make_line(bank, 50, 616), 3'd0});
    drain("miss after the hit");
    for (int bank = 0; bank < BANKS; bank++) begin
      read(bank, {make_line(bank, 50, 600), 3'd0});
      read((bank + 1) % PORTS, {make_line(bank, 50, 601), 3'd0});
    end
    drain("lines read again");
    for (int bank = 0; bank < BANKS; bank++)
      if (misses_of(make_line(bank, 50, 600), 0) != 1 || misses_of(make_line(bank, 50, 601), 0) != 2)
        fail($sformatf("bank %0d replaced the line it had just hit: lines %09h and %09h were fetched %0d and %0d times, expected 1 and 2",
                       bank, make_line(bank, 50, 600), make_line(bank, 50, 601), misses_of(make_line(bank, 50, 600), 0),
                       misses_of(make_line(bank, 50, 601), 0)));
    note("replacement: a hit makes its line the youngest");

    // A read of the clean victim one or two cycles behind the miss that replaces it misses at
    // once. The fills stay held, so nothing else could wake a read that waited.
    for (int bank = 0; bank < BANKS; bank++)
      for (int gap = 1; gap <= 2; gap++) begin
        victim = order[bank].pop_front();
        newer = make_line(bank, 51, 700 + gap);
        hold_fills[bank] = 1;
        start = cycle + 4;
        read(0, {newer, 3'd0}, start);
        read(1, {victim, 3'd0}, start + gap);
        while (misses_of(victim, 0) < 2 && cycle < start + 200) @(negedge clk);
        if (misses_of(victim, 0) < 2)
          fail($sformatf("bank %0d held a read of line %09h, sent %0d cycles after the miss that replaces it, until that fill",
                         bank, victim, gap));
        hold_fills[bank] = 0;
        drain("victim read behind its miss");

        // The victim's own miss took the next oldest line
        void'(order[bank].pop_front());
        order[bank].push_back(newer);
        order[bank].push_back(victim);
      end
    note("replacement: a read of the victim behind its miss is not held");
  endtask

  // Two writes from one port to one unfilled beat in consecutive cycles, with the fills held.
  // The second fold must keep the first one's bytes that it does not write. In the first
  // round the first write allocates the entry, in the second a read has allocated it before.
  task automatic test_folds();
    bit [32:0] line;
    bit [35:0] address;
    bit [15:0] first_be [2] = '{16'h0f0f, 16'hf0f0};
    bit [15:0] second_be [2] = '{16'h00ff, 16'h0ff0};
    longint accepted [$];
    longint start;
    int writer;
    for (int bank = 0; bank < BANKS; bank++)
      for (int round = 0; round < 2; round++) begin
        line = make_line(bank, 52, 800 + round);
        address = {line, 3'(3 + 2 * round)};
        writer = owner_of(address);
        hold_fills[bank] = 1;
        if (round == 1) begin
          read((writer + 1) % PORTS, {line, 3'd0});
          wait_for_miss(line, 0);
        end
        start = cycle + 4;
        write(writer, address, first_be[round], start);
        write(writer, address, second_be[round], start + 1);
        wait_for_miss(line, address[2:1]);
        wait_cycles(20);

        // Check that both writes were taken back to back and acknowledged before the fill
        accepted.delete();
        for (int source = 0; source < SOURCES; source++)
          if (requests[writer][source].accept_cycle >= start && requests[writer][source].beat_address == address &&
              requests[writer][source].opcode == OPCODE_WRITE) begin
            accepted.push_back(requests[writer][source].accept_cycle);
            if (!requests[writer][source].acked)
              fail($sformatf("folds: bank %0d did not acknowledge a write folded into an entry in flight", bank));
          end
        accepted.sort();
        if (accepted.size() != 2 || accepted[1] != accepted[0] + 1)
          fail("bench: the two writes to one beat were not accepted in consecutive cycles");
        expect_misses(line, address[2:1], 1, "two folds into one beat");

        // The read-back from the writer must see both writes' bytes
        hold_fills[bank] = 0;
        drain("two folds into one beat");
        read(writer, address, 0, FLAG_EXACT);
        drain("two folds read back");
      end
    note("folds: two folds into one beat keep the bytes of both");
  endtask

  // A hit one cycle behind a miss to its set, in a set that holds only the hit's line. The
  // miss takes a way that is still invalid from the set walk, which leaves tag 0 in it, and
  // the hit's line has tag 0 on purpose. The hit must not be taken for a read of the victim.
  task automatic test_victim_ahead();
    bit [32:0] resident;
    bit [32:0] missing;
    longint start;
    for (int bank = 0; bank < BANKS; bank++) begin
      resident = make_line(bank, 57, 0);
      missing = make_line(bank, 57, 960 + bank);
      read(2, {resident, 3'd0});
      drain("tag-0 line");
      start = cycle + 4;
      read(0, {missing, 3'd0}, start);
      read(1, {resident, 3'd1}, start + 1);
      drain("hit behind a miss into an invalid way");
      expect_misses(resident, 0, 1, "victim_ahead: a hit behind a miss into an invalid way");
      expect_misses(missing, 0, 1, "victim_ahead: the miss ahead of the hit");
    end
    note("victim_ahead: a hit behind a miss into an invalid way of tag 0 stays a hit");
  endtask

  // Four misses in a set of dirty lines while write-backs are slow, a read of another beat
  // behind each miss, then a read of every old line. The read behind a miss must leave its
  // entry holding the victim, so a read of the victim waits for the write-back and does not
  // fetch stale data from the next level.
  task automatic test_victim_tag();
    bit [32:0] line;
    longint start;
    longint evicts;

    // Fill set 59 of every bank with dirty lines
    for (int bank = 0; bank < BANKS; bank++)
      for (int tag = 1; tag <= 16; tag++) begin
        line = make_line(bank, 59, tag);
        write(owner_of({line, 3'd5}), {line, 3'd5});
      end
    drain("set of dirty lines");
    note("victim_tag: set 59 holds 16 dirty lines in every bank");

    // Miss, read behind the miss, then read the old lines during the write-backs
    writeback_delay_min = 100;
    writeback_delay_max = 100;
    evicts = evict_count.sum() with (longint'(item));
    start = cycle + 4;
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < PORTS; port++) read(port, {make_line(bank, 59, 20 + port), 3'd0}, start + bank);
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < PORTS; port++)
        read((port + 1) % PORTS, {make_line(bank, 59, 20 + port), 3'd1}, start + 8 + bank);
    for (int bank = 0; bank < BANKS; bank++)
      for (int tag = 1; tag <= 16; tag++) read(tag % PORTS, {make_line(bank, 59, tag), 3'd5}, start + 16);
    drain("old lines read during their write-backs");
    default_knobs();
    note($sformatf("victim_tag: %0d evicts, the old lines read back after their write-backs",
                   (evict_count.sum() with (longint'(item))) - evicts));
  endtask

  // Sustained workload over resident lines
  task automatic test_workload();
    bit [32:0] lines [BANKS][PORTS];
    longint first_count;
    longint last_count;
    longint window_start;
    real figure;
    int per_port = 2400;
    int window = 1500;
    longint shares [PORTS];
    start_block();
    array_credit_edges = 5;
    miss_ready_percent = 100;
    fill_gap_percent = 0;
    fill_delay_min = 2;
    fill_delay_max = 8;
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < PORTS; port++) begin
        lines[bank][port] = make_line(bank, 8 + port, 100 + bank);
        for (int beat = 0; beat < 8; beat++) read(port, {lines[bank][port], 3'(beat)});
      end
    drain("warm-up");
    clear_counters();
    note("workload: lines resident");

    for (int step = 0; step < per_port; step++)
      for (int port = 0; port < PORTS; port++) begin
        bit [32:0] line = lines[(port + step) % BANKS][port];
        bit [35:0] address = {line, 3'((step / 4) % 8)};
        if (step % 4 == 3 && owner_of(address) == port) write(port, address, 16'(draw(STREAM_TEST)));
        else read(port, address);
      end
    while (accepted_since_clear < 800) @(negedge clk);
    window_start = cycle;
    first_count = accepted_since_clear;
    wait_cycles(window);
    last_count = accepted_since_clear;
    figure = real'(last_count - first_count) / real'(window);
    note($sformatf("workload: %0d requests accepted in %0d cycles from %0d", last_count - first_count, window,
                   window_start));
    $display("FIGURE requests_per_cycle %.3f", figure);
    if (figure < 3.9) fail($sformatf("sustained workload took %.3f requests a cycle, the slice must take four", figure));
    drain("workload");

    // Every port sends to one bank, which shares its one group a cycle round robin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int step = 0; step < 160; step++)
        for (int port = 0; port < PORTS; port++) read(port, {lines[bank][port], 3'(step % 8)});
      wait_cycles(100);
      for (int port = 0; port < PORTS; port++) shares[port] = accepted_count[port];
      wait_cycles(SHARE_WINDOW);
      for (int port = 0; port < PORTS; port++) begin
        shares[port] = accepted_count[port] - shares[port];
        if (shares[port] < SHARE_WINDOW / 5 || shares[port] > SHARE_WINDOW / 3)
          fail($sformatf("port %0d took %0d of about %0d requests into shared bank %0d", port, shares[port],
                         SHARE_WINDOW / 4, bank));
      end
      note($sformatf("workload: ports took %0d, %0d, %0d and %0d requests into bank %0d in %0d cycles", shares[0],
                     shares[1], shares[2], shares[3], bank, SHARE_WINDOW));
      drain("one bank");
    end
  endtask

  `include "l2c_tb_credit_loop.svh"
  `include "l2c_tb_wait.svh"
  `include "l2c_tb_ahb_reset.svh"

  // One test of a run; a run's +test may list several, separated by commas
  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "traffic": test_traffic();
      "merge": test_merge();
      "storm": test_storm();
      "full": test_full();
      "fills": test_fills();
      "reset": test_reset();
      "ahb": test_ahb();
      "review": test_review();
      "models": test_models();
      "credit_waiter": begin
        start_block();
        test_credit_waiter();
      end
      "replacement": begin
        start_block();
        test_replacement();
      end
      "folds": begin
        start_block();
        test_folds();
      end
      "victim_ahead": begin
        start_block();
        test_victim_ahead();
      end
      "victim_tag": begin
        start_block();
        test_victim_tag();
      end
      "workload": test_workload();
      "wait_stream": test_wait_stream();
      "wait_streams": test_wait_streams();
      "ahb_reset_edge": test_ahb_reset_edge();
      "credit_loop": test_credit_loop();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Run
  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) test_name = name;
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    if ($value$plusargs("fault=%s", name)) begin
      fault = name;
      note({"model fault ", fault, " injected: this run must fail"});
    end
    reset_epoch();
    default_knobs();
    note($sformatf("test %s seed %0d period %.3f ns", test_name, seed, period_ns));
    wait_cycles(8);
    for (int first = 0, last = 0; first <= test_name.len(); first = last + 1) begin
      for (last = first; last < test_name.len() && test_name[last] != ","; last++);
      run_test(test_name.substr(first, last - 1));
    end
    drain("end of run");
    check_credits("end of run");
    check_counters("end of run");
    note($sformatf("summary: %0d requests, %0d acks, %0d reads checked, %0d misses, %0d fills, %0d evicts, %0d write-backs",
                   accepted_count.sum() with (int'(item)), acked_count.sum() with (int'(item)), reads_checked,
                   miss_count.sum() with (int'(item)),
                   fill_count.sum() with (int'(item)), evict_count.sum() with (int'(item)), writebacks_done));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
