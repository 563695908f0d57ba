// Top check: waits behind same-line streams

`timescale 1ns/1ps

module port_atomic_alone_wait_test;
  import l2c_pkg::*;

  localparam logic [7:0] REGISTER_CTRL = 8'h00;
  localparam logic [7:0] REGISTER_STATUS = 8'h04;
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

  // Request queues, one per port, sent while the port has credits
  logic [47:0]  queue [4][$];
  logic [127:0] queue_data [4][$];
  int           accept_cycle [4][256];
  int           ack_cycle [4][256];
  int           next_source [4] = '{default: 1};

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (req_valid[port] && req_ready[port]) begin
        accept_cycle[port][req_header[port][43:36]] = cycle;
        void'(queue[port].pop_front());
        void'(queue_data[port].pop_front());
        outstanding++;
      end
      if (ack_valid[port]) begin
        ack_cycle[port][ack_source[port]] = cycle;
      end
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = rst_n && queue[port].size() > 0 && credits[port] > 0;
      if (queue[port].size() > 0) begin
        req_header[port] = queue[port][0];
        req_data[port] = queue_data[port][0];
        req_be[port] = 16'hffff;
      end
    end
  end

  function automatic logic [7:0] push(int port, logic [3:0] opcode, logic [32:0] line, logic [2:0] beat);
    logic [7:0] source;
    source = 8'(next_source[port]);
    next_source[port] = next_source[port] % 255 + 1;
    accept_cycle[port][source] = -1;
    ack_cycle[port][source] = -1;
    queue[port].push_back({opcode, source, line, beat});
    queue_data[port].push_back({4{32'h5a00_0000 | 32'(port)}});
    return source;
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while ((outstanding > 0 || queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() > 0) &&
           waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d requests not acknowledged", outstanding));
    end
    repeat (10) @(negedge clk);
  endtask

  // A head is sent after at most one group of its line led by each other
  // port, so with streams only on the ports below it a head on port 2 is
  // sent within 3 groups and one on port 1 within 2. A lone
  // request to a resident line is acknowledged 11 cycles after acceptance
  // (9 to its array command), and the bank takes a group every cycle, so
  // 11 + 3 = 14. While the bank replays the stream from its wait buffer, a
  // head that joins the stream's group at once is acknowledged after 60
  // cycles, and the crossbar gets a credit for the bank about every 4
  // cycles, so 60 + 2 * 4 = 68.
  localparam int RESIDENT_BOUND = 14;
  localparam int PUSHBACK_BOUND = 68;

  // Streams on the ports below one head, all to one line
  task automatic run_case(int number, string name, logic [31:0] ctrl, bit pushback, int streams,
                          logic [3:0] stream_op0, logic [3:0] stream_op1, logic [3:0] head_op);
    logic [32:0] line;
    logic [7:0]  head;
    int          bound;
    int          length;
    int          accepted;
    int          waited;
    int          left;

    line = {22'(number + 40), 7'd0, 2'd0, 2'd0};
    bound = pushback ? PUSHBACK_BOUND : RESIDENT_BOUND;
    length = pushback ? 200 : 100;
    bus_write(REGISTER_CTRL, ctrl);

    // Fill the line, or only sector 3 so that the stream's first read misses
    if (pushback) begin
      void'(push(3, OPCODE_READ, line, 3'd7));
    end else begin
      for (int sector = 0; sector < 4; sector++) begin
        void'(push(3, OPCODE_READ, line, 3'(2 * sector)));
      end
    end
    drain();

    // Start the streams and offer the head
    for (int index = 0; index < length; index++) begin
      void'(push(0, stream_op0, line, 3'd0));
      if (streams > 1) begin
        void'(push(1, stream_op1, line, 3'd1));
      end
    end
    if (pushback) begin
      repeat (40) @(negedge clk);
    end
    head = push(streams, head_op, line, 3'(streams));
    while (accept_cycle[streams][head] < 0) begin
      @(negedge clk);
    end
    accepted = accept_cycle[streams][head];

    // Check the bound while the streams still have requests to send
    while (ack_cycle[streams][head] < 0 && cycle - accepted <= bound) begin
      @(negedge clk);
    end
    left = queue[0].size() + queue[1].size();
    if (left == 0) begin
      fail($sformatf("the streams ran out before the bound was checked (case %0d)", number));
    end
    while (ack_cycle[streams][head] < 0 && cycle - accepted < 5000) begin
      @(negedge clk);
    end
    waited = ack_cycle[streams][head] < 0 ? cycle - accepted : ack_cycle[streams][head] - accepted;
    $display("check: case %0d, %s (CTRL %h): head on port %0d waited %0d cycles, bound %0d, %0d stream requests left at the check",
             number, name, ctrl, streams, waited, bound, left);
    if (waited > bound) begin
      fail($sformatf("a head waited %0d cycles behind same-line streams, above the bound of %0d (case %0d)",
                     waited, bound, number));
    end
    drain();
  endtask

  initial begin
    reset_block();

    run_case(1, "reads on port 0, atomics on port 1, write on port 2", 32'h3, 1'b0, 2,
             OPCODE_READ, OPCODE_ATOMIC, OPCODE_WRITE);
    run_case(2, "writes to beats 0 and 1 on ports 0 and 1, read on port 2", 32'h1, 1'b0, 2,
             OPCODE_WRITE, OPCODE_WRITE, OPCODE_READ);
    run_case(3, "reads on ports 0 and 1, read on port 2, coalescing off", 32'h0, 1'b0, 2,
             OPCODE_READ, OPCODE_READ, OPCODE_READ);
    run_case(4, "replayed reads on port 0, atomic on port 1", 32'h3, 1'b1, 1,
             OPCODE_READ, OPCODE_READ, OPCODE_ATOMIC);
    run_case(5, "replayed atomics on port 0, write on port 1", 32'h1, 1'b1, 1,
             OPCODE_ATOMIC, OPCODE_ATOMIC, OPCODE_WRITE);

    if (errors == 0) begin
      $display("CHECK PASS");
      $finish;
    end
    $fatal(1, $sformatf("%0d faults", errors));
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      fail("watchdog");
      $fatal(1, "watchdog");
    end
  end

endmodule
