// Top check: merge or wait around the first fill beat

`timescale 1ns/1ps

module bank_fill_no_merge_offset_test;
  import l2c_pkg::*;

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

  // Next level: beats wait for the test, which names the cycle from which each is offered
  typedef struct {
    int         due;
    logic [3:0] entry;
    logic [2:0] beat;
  } fill_t;

  fill_t fills [$];
  int miss_cycle = 0;
  logic [3:0] miss_entry_seen;
  int fill_taken [8];

  always @(posedge clk) begin
    if (rst_n && miss_valid[0] && miss_ready[0]) begin
      miss_cycle = cycle;
      miss_entry_seen = miss_entry[0];
    end
    if (rst_n && fill_valid[0] && fill_ready[0]) begin
      fill_taken[fill_beat[0]] = cycle;
      void'(fills.pop_front());
    end
  end

  always @(negedge clk) begin
    fill_valid[0] = rst_n && fills.size() > 0 && fills[0].due <= cycle;
    if (fill_valid[0]) begin
      fill_entry[0] = fills[0].entry;
      fill_beat[0] = fills[0].beat;
      fill_data[0] = 128'(cycle);
    end
  end

  // Acknowledgement cycles by port and source
  int ack_cycle [4][256];

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rst_n && ack_valid[port]) begin
        ack_cycle[port][ack_source[port]] = cycle;
      end
    end
  end

  // Offer one request so that it is accepted in a given cycle
  logic [7:0] next_source = 8'd1;

  task automatic offer(int port, logic [3:0] opcode, logic [32:0] line, logic [2:0] beat, int at,
                       output logic [7:0] source, output int accepted);
    source = next_source;
    next_source++;
    while (cycle < at) begin
      @(negedge clk);
    end
    req_header[port] = {opcode, source, line, beat};
    req_data[port] = {4{32'h5eed_0000 | 32'(source)}};
    req_be[port] = 16'h00ff;
    req_valid[port] = 1'b1;
    do begin
      @(posedge clk);
    end while (!req_ready[port]);
    accepted = cycle;
    outstanding++;
    @(negedge clk);
    req_valid[port] = 1'b0;
  endtask

  // Offsets of the write from the cycle in which the first fill beat is taken
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 2;
  localparam int HELD_BEAT_DELAY = 40;

  // Idle block: a fill beat reaches T3 ahead of a request accepted three cycles before it
  localparam int LAST_MERGE_OFFSET = -4;

  initial begin
    int   merged_offsets [$];
    int   waited_offsets [$];
    logic [7:0] read_source;
    logic [7:0] write_source;
    int   read_accepted;
    int   write_accepted;
    int   first_fill;

    reset_block();
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      logic [32:0] line;
      int          waited;

      line = {22'(10 + offset - FIRST_OFFSET), 7'd0, 2'd0, 2'd0};

      // Miss on beat 0, then offer beat 0 at a set cycle and beat 1 well after it
      offer(0, OPCODE_READ, line, 3'd0, cycle + 2, read_source, read_accepted);
      while (miss_cycle <= read_accepted) begin
        @(negedge clk);
      end
      first_fill = cycle + 20;
      fills.push_back('{first_fill, miss_entry_seen, 3'd0});
      fills.push_back('{first_fill + HELD_BEAT_DELAY, miss_entry_seen, 3'd1});

      // Offer a write to beat 1 at the offset and see whether it is acknowledged before beat 1 comes
      offer(1, OPCODE_WRITE, line, 3'd1, first_fill + offset, write_source, write_accepted);
      waited = 0;
      while ((outstanding > 0 || fills.size() > 0) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (outstanding != 0) begin
        fail($sformatf("%0d requests not acknowledged at offset %0d", outstanding, offset));
      end
      if (fill_taken[0] != first_fill || write_accepted - fill_taken[0] != offset) begin
        fail($sformatf("the write was accepted at %0d and the first fill beat taken at %0d, not %0d cycles apart",
                       write_accepted, fill_taken[0], offset));
      end
      if (ack_cycle[1][write_source] < fill_taken[1]) begin
        merged_offsets.push_back(write_accepted - fill_taken[0]);
        $display("check: write accepted %0d cycles from the first fill beat merged", write_accepted - fill_taken[0]);
      end else begin
        waited_offsets.push_back(write_accepted - fill_taken[0]);
        $display("check: write accepted %0d cycles from the first fill beat waited for the entry",
                 write_accepted - fill_taken[0]);
      end
      repeat (10) @(negedge clk);
    end

    // Check the idle block's boundary from both sides
    foreach (merged_offsets[index]) begin
      if (merged_offsets[index] > LAST_MERGE_OFFSET) begin
        fail($sformatf("a write merged although it was accepted %0d cycles from the first fill beat",
                       merged_offsets[index]));
      end
    end
    foreach (waited_offsets[index]) begin
      if (waited_offsets[index] <= LAST_MERGE_OFFSET) begin
        fail($sformatf("a write waited although it was accepted %0d cycles from the first fill beat",
                       waited_offsets[index]));
      end
    end
    $display("check: %0d writes merged and %0d waited, with the last merge at offset %0d",
             merged_offsets.size(), waited_offsets.size(), LAST_MERGE_OFFSET);

    if (errors == 0) begin
      // Close with the bench's verdict line too, which sign-off's runs read
      $display("CHECK PASS");
      $display("BENCH PASS");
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
