// Top check: CTRL.ATOMIC_ALONE keeps atomics out of groups

`timescale 1ns/1ps

module port_atomic_alone_test;
  import l2c_pkg::*;

  localparam logic [7:0] REGISTER_CTRL = 8'h00;
  localparam logic [7:0] REGISTER_STATUS = 8'h04;
  localparam logic [7:0] REGISTER_GROUP_COUNT = 8'h0c;
  localparam int TIMEOUT = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;

  // Network ports
  logic         req_valid [4] = '{default: 1'b0};
  logic         req_ready [4];
  logic [47:0]  req_header [4] = '{default: '0};
  logic [127:0] req_data [4] = '{default: '0};
  logic [15:0]  req_be [4] = '{default: '0};
  logic         req_credit [4];
  logic         ack_valid [4];
  logic [7:0]   ack_source [4];

  // AHB-Lite
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // Data arrays
  logic         cmd_valid [4];
  logic [1:0]   cmd_opcode [4];
  logic [5:0]   cmd_set [4];
  logic [3:0]   cmd_way [4];
  logic [2:0]   cmd_beat [4];
  logic         cmd_write [4];
  logic [127:0] cmd_data [4];
  logic [15:0]  cmd_be [4];
  logic [3:0]   cmd_dest_valid [4];
  logic [31:0]  cmd_dest_source [4];
  logic [11:0]  cmd_dest_beat [4];
  logic [24:0]  cmd_tag [4];
  logic [3:0]   cmd_sectors [4];
  logic         cmd_credit [4] = '{default: 1'b0};
  logic         evict_done [4] = '{default: 1'b0};

  // Next level
  logic         miss_valid [4];
  logic         miss_ready [4] = '{default: 1'b1};
  logic [32:0]  miss_line [4];
  logic [1:0]   miss_sector [4];
  logic [3:0]   miss_entry [4];
  logic         fill_valid [4] = '{default: 1'b0};
  logic         fill_ready [4];
  logic [3:0]   fill_entry [4] = '{default: '0};
  logic [2:0]   fill_beat [4] = '{default: '0};
  logic [127:0] fill_data [4] = '{default: '0};

  l2c_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .net0_req_valid(req_valid[0]),
    .net0_req_ready(req_ready[0]),
    .net0_req_header(req_header[0]),
    .net0_req_data(req_data[0]),
    .net0_req_be(req_be[0]),
    .net0_req_credit(req_credit[0]),
    .net0_ack_valid(ack_valid[0]),
    .net0_ack_source(ack_source[0]),
    .net1_req_valid(req_valid[1]),
    .net1_req_ready(req_ready[1]),
    .net1_req_header(req_header[1]),
    .net1_req_data(req_data[1]),
    .net1_req_be(req_be[1]),
    .net1_req_credit(req_credit[1]),
    .net1_ack_valid(ack_valid[1]),
    .net1_ack_source(ack_source[1]),
    .net2_req_valid(req_valid[2]),
    .net2_req_ready(req_ready[2]),
    .net2_req_header(req_header[2]),
    .net2_req_data(req_data[2]),
    .net2_req_be(req_be[2]),
    .net2_req_credit(req_credit[2]),
    .net2_ack_valid(ack_valid[2]),
    .net2_ack_source(ack_source[2]),
    .net3_req_valid(req_valid[3]),
    .net3_req_ready(req_ready[3]),
    .net3_req_header(req_header[3]),
    .net3_req_data(req_data[3]),
    .net3_req_be(req_be[3]),
    .net3_req_credit(req_credit[3]),
    .net3_ack_valid(ack_valid[3]),
    .net3_ack_source(ack_source[3]),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hrdata(hrdata),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp),
    .array0_cmd_valid(cmd_valid[0]),
    .array0_cmd_opcode(cmd_opcode[0]),
    .array0_cmd_set(cmd_set[0]),
    .array0_cmd_way(cmd_way[0]),
    .array0_cmd_beat(cmd_beat[0]),
    .array0_cmd_write(cmd_write[0]),
    .array0_cmd_data(cmd_data[0]),
    .array0_cmd_be(cmd_be[0]),
    .array0_cmd_dest_valid(cmd_dest_valid[0]),
    .array0_cmd_dest_source(cmd_dest_source[0]),
    .array0_cmd_dest_beat(cmd_dest_beat[0]),
    .array0_cmd_tag(cmd_tag[0]),
    .array0_cmd_sectors(cmd_sectors[0]),
    .array0_cmd_credit(cmd_credit[0]),
    .array0_evict_done(evict_done[0]),
    .array1_cmd_valid(cmd_valid[1]),
    .array1_cmd_opcode(cmd_opcode[1]),
    .array1_cmd_set(cmd_set[1]),
    .array1_cmd_way(cmd_way[1]),
    .array1_cmd_beat(cmd_beat[1]),
    .array1_cmd_write(cmd_write[1]),
    .array1_cmd_data(cmd_data[1]),
    .array1_cmd_be(cmd_be[1]),
    .array1_cmd_dest_valid(cmd_dest_valid[1]),
    .array1_cmd_dest_source(cmd_dest_source[1]),
    .array1_cmd_dest_beat(cmd_dest_beat[1]),
    .array1_cmd_tag(cmd_tag[1]),
    .array1_cmd_sectors(cmd_sectors[1]),
    .array1_cmd_credit(cmd_credit[1]),
    .array1_evict_done(evict_done[1]),
    .array2_cmd_valid(cmd_valid[2]),
    .array2_cmd_opcode(cmd_opcode[2]),
    .array2_cmd_set(cmd_set[2]),
    .array2_cmd_way(cmd_way[2]),
    .array2_cmd_beat(cmd_beat[2]),
    .array2_cmd_write(cmd_write[2]),
    .array2_cmd_data(cmd_data[2]),
    .array2_cmd_be(cmd_be[2]),
    .array2_cmd_dest_valid(cmd_dest_valid[2]),
    .array2_cmd_dest_source(cmd_dest_source[2]),
    .array2_cmd_dest_beat(cmd_dest_beat[2]),
    .array2_cmd_tag(cmd_tag[2]),
    .array2_cmd_sectors(cmd_sectors[2]),
    .array2_cmd_credit(cmd_credit[2]),
    .array2_evict_done(evict_done[2]),
    .array3_cmd_valid(cmd_valid[3]),
    .array3_cmd_opcode(cmd_opcode[3]),
    .array3_cmd_set(cmd_set[3]),
    .array3_cmd_way(cmd_way[3]),
    .array3_cmd_beat(cmd_beat[3]),
    .array3_cmd_write(cmd_write[3]),
    .array3_cmd_data(cmd_data[3]),
    .array3_cmd_be(cmd_be[3]),
    .array3_cmd_dest_valid(cmd_dest_valid[3]),
    .array3_cmd_dest_source(cmd_dest_source[3]),
    .array3_cmd_dest_beat(cmd_dest_beat[3]),
    .array3_cmd_tag(cmd_tag[3]),
    .array3_cmd_sectors(cmd_sectors[3]),
    .array3_cmd_credit(cmd_credit[3]),
    .array3_evict_done(evict_done[3]),
    .next0_miss_valid(miss_valid[0]),
    .next0_miss_ready(miss_ready[0]),
    .next0_miss_line(miss_line[0]),
    .next0_miss_sector(miss_sector[0]),
    .next0_miss_entry(miss_entry[0]),
    .next0_fill_valid(fill_valid[0]),
    .next0_fill_ready(fill_ready[0]),
    .next0_fill_entry(fill_entry[0]),
    .next0_fill_beat(fill_beat[0]),
    .next0_fill_data(fill_data[0]),
    .next1_miss_valid(miss_valid[1]),
    .next1_miss_ready(miss_ready[1]),
    .next1_miss_line(miss_line[1]),
    .next1_miss_sector(miss_sector[1]),
    .next1_miss_entry(miss_entry[1]),
    .next1_fill_valid(fill_valid[1]),
    .next1_fill_ready(fill_ready[1]),
    .next1_fill_entry(fill_entry[1]),
    .next1_fill_beat(fill_beat[1]),
    .next1_fill_data(fill_data[1]),
    .next2_miss_valid(miss_valid[2]),
    .next2_miss_ready(miss_ready[2]),
    .next2_miss_line(miss_line[2]),
    .next2_miss_sector(miss_sector[2]),
    .next2_miss_entry(miss_entry[2]),
    .next2_fill_valid(fill_valid[2]),
    .next2_fill_ready(fill_ready[2]),
    .next2_fill_entry(fill_entry[2]),
    .next2_fill_beat(fill_beat[2]),
    .next2_fill_data(fill_data[2]),
    .next3_miss_valid(miss_valid[3]),
    .next3_miss_ready(miss_ready[3]),
    .next3_miss_line(miss_line[3]),
    .next3_miss_sector(miss_sector[3]),
    .next3_miss_entry(miss_entry[3]),
    .next3_fill_valid(fill_valid[3]),
    .next3_fill_ready(fill_ready[3]),
    .next3_fill_entry(fill_entry[3]),
    .next3_fill_beat(fill_beat[3]),
    .next3_fill_data(fill_data[3])
  );

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    $display("CHECK FAIL: %s (cycle %0d)", what, cycle);
    errors++;
  endtask

  // Network credits and acknowledgements
  int credits [4] = '{default: 0};
  int outstanding = 0;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        credits[port] = 0;
      end else begin
        if (req_credit[port]) begin
          credits[port]++;
        end
        if (req_valid[port] && req_ready[port]) begin
          credits[port]--;
        end
        if (ack_valid[port]) begin
          outstanding--;
        end
      end
    end
  end

  // Data arrays: credits and write-backs return in the next cycle
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      cmd_credit[bank] <= rst_n && cmd_valid[bank];
      evict_done[bank] <= rst_n && cmd_valid[bank] && cmd_opcode[bank] == ARRAY_EVICT;
    end
  end

  // Next level: both beats of each missed sector, a few cycles later
  typedef struct {
    int         due;
    logic [3:0] entry;
    logic [2:0] beat;
  } fill_t;

  fill_t fills [4][$];

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        fills[bank].delete();
      end else begin
        if (miss_valid[bank] && miss_ready[bank]) begin
          fills[bank].push_back('{cycle + 5, miss_entry[bank], {miss_sector[bank], 1'b0}});
          fills[bank].push_back('{cycle + 6, miss_entry[bank], {miss_sector[bank], 1'b1}});
        end
        if (fill_valid[bank] && fill_ready[bank]) begin
          void'(fills[bank].pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_valid[bank] = rst_n && fills[bank].size() > 0 && fills[bank][0].due <= cycle;
      if (fill_valid[bank]) begin
        fill_entry[bank] = fills[bank][0].entry;
        fill_beat[bank] = fills[bank][0].beat;
        fill_data[bank] = 128'(cycle);
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic bus(logic write, logic [7:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    while (!hreadyout) begin
      @(negedge clk);
    end
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    while (!hreadyout) begin
      @(negedge clk);
    end
    read_data = hrdata;
    @(negedge clk);
  endtask

  task automatic bus_write(logic [7:0] address, logic [31:0] write_data);
    logic [31:0] ignored;
    bus(1'b1, address, write_data, ignored);
  endtask

  task automatic expect_ctrl(logic [31:0] expected, string when);
    logic [31:0] value;
    bus(1'b0, REGISTER_CTRL, '0, value);
    $display("check: CTRL reads %h %s", value, when);
    if (value !== expected) begin
      fail($sformatf("CTRL reads %h %s, %h expected", value, when, expected));
    end
  endtask

  // Reset for the minimum five edges, keep the bus idle while the block
  // follows rst_n out of reset, then wait for the walk through a STATUS read
  // and for the credits
  localparam int RESET_STAGES = 4;

  task automatic reset_block();
    logic [31:0] status;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_STAGES + 1) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_STAGES) @(negedge clk);
    bus(1'b0, REGISTER_STATUS, '0, status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS reads %h after the walk, 00000001 expected", status));
    end
    while (credits[0] == 0 || credits[1] == 0) begin
      @(negedge clk);
    end
    $display("check: cycle %0d walk ended, STATUS %h", cycle, status);
  endtask

  // A read on port 0 and an atomic on port 1, to one line and offered in one cycle
  logic [7:0] next_source = 8'd1;

  function automatic logic [47:0] header_of(logic [3:0] opcode, logic [32:0] line, logic [2:0] beat);
    header_of = {opcode, next_source, line, beat};
    next_source++;
  endfunction

  task automatic send_pair(logic [32:0] line, bit read_behind = 1'b0);
    @(negedge clk);
    req_header[0] = header_of(OPCODE_READ, line, 3'd0);
    req_header[1] = header_of(OPCODE_ATOMIC, line, 3'd1);
    req_data[1] = {4{32'h0a70_0001}};
    req_be[1] = 16'h000f;
    req_valid[0] = 1'b1;
    req_valid[1] = 1'b1;
    if (read_behind) begin
      req_header[2] = header_of(OPCODE_READ, line, 3'd2);
      req_valid[2] = 1'b1;
    end
    @(posedge clk);
    if (!req_ready[0] || !req_ready[1] || (read_behind && !req_ready[2])) begin
      fail("the requests were not taken in one cycle");
    end
    outstanding += read_behind ? 3 : 2;
    @(negedge clk);
    req_valid[0] = 1'b0;
    req_valid[1] = 1'b0;
    req_valid[2] = 1'b0;
    $display("check: cycle %0d read and atomic offered to line %h%s", cycle, line,
             read_behind ? ", with a read on port 2" : "");
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (outstanding > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d requests not acknowledged", outstanding));
    end
    repeat (10) @(negedge clk);
  endtask

  task automatic count_groups(int expected, string what);
    logic [31:0] groups;
    bus(1'b0, REGISTER_GROUP_COUNT, '0, groups);
    $display("check: %0d groups %s", groups, what);
    if (groups != expected) begin
      fail($sformatf("%0d groups %s, %0d expected", groups, what, expected));
    end
  endtask

  initial begin
    logic [31:0] groups_seen;

    reset_block();
    expect_ctrl(32'h1, "after reset");

    // With the bit clear an atomic joins the read ahead of it
    bus_write(REGISTER_GROUP_COUNT, '0);
    send_pair({22'd1, 7'd0, 2'd0, 2'd0});
    drain();
    count_groups(1, "for a read and an atomic with CTRL.ATOMIC_ALONE clear");

    // With the bit set the atomic leads a group of its own
    bus_write(REGISTER_CTRL, 32'h3);
    expect_ctrl(32'h3, "after a write of 3");
    bus_write(REGISTER_GROUP_COUNT, '0);
    send_pair({22'd2, 7'd0, 2'd0, 2'd0});
    drain();
    bus(1'b0, REGISTER_GROUP_COUNT, '0, groups_seen);
    $display("check: %0d groups for a read and an atomic with CTRL.ATOMIC_ALONE set", groups_seen);
    if (groups_seen == 1) begin
      fail("an atomic joined a group while CTRL.ATOMIC_ALONE was set");
    end else if (groups_seen != 2) begin
      fail($sformatf("%0d groups for a read and an atomic with CTRL.ATOMIC_ALONE set, 2 expected", groups_seen));
    end

    // Offer a read on port 2 as well, which waits behind the atomic
    bus_write(REGISTER_GROUP_COUNT, '0);
    send_pair({22'd3, 7'd0, 2'd0, 2'd0}, 1'b1);
    drain();
    count_groups(3, "for a read, an atomic and a read with CTRL.ATOMIC_ALONE set");

    bus_write(REGISTER_CTRL, 32'h1);
    bus_write(REGISTER_GROUP_COUNT, '0);
    send_pair({22'd4, 7'd0, 2'd0, 2'd0}, 1'b1);
    drain();
    count_groups(2, "for a read, an atomic and a read with CTRL.ATOMIC_ALONE clear");

    // A reset clears the bit
    bus_write(REGISTER_CTRL, 32'h3);
    reset_block();
    expect_ctrl(32'h1, "after a second reset");

    // Close with the bench's verdict line too, which sign-off's runs read.
    // A $finish can take effect only at the end of the time step, so the
    // failure stands in an else branch of its own.
    if (errors == 0) begin
      $display("CHECK PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, $sformatf("%0d faults", errors));
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      fail("watchdog");
      $fatal(1, "watchdog");
    end
  end

endmodule
