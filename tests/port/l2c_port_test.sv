// Directed test of the top level

`timescale 1ns/1ps

module l2c_port_test;
  import l2c_pkg::*;

  // Clock, reset and scan
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  int unsigned edge_count = 0;
  int          errors = 0;

  always #0.5 clk = ~clk;

  // The block's outputs are idle from the fifth edge that samples rst_n low,
  // and it leaves reset on the fourth edge after the one that samples it high
  localparam int RESET_STAGES = 4;
  int   reset_edges = 0;
  logic reset_applied;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  assign reset_applied = reset_edges > RESET_STAGES;

  // Ports of the block
  logic [3:0]         req_valid = '0;
  logic [3:0]         req_ready;
  logic [47:0]        req_header [4];
  logic [127:0]       req_data [4];
  logic [15:0]        req_be [4];
  logic [3:0]         req_credit;
  logic [3:0]         ack_valid;
  logic [7:0]         ack_source [4];

  logic               hsel = 1'b0;
  logic [7:0]         haddr = '0;
  logic [1:0]         htrans = '0;
  logic               hwrite = 1'b0;
  logic [2:0]         hsize = 3'd2;
  logic [31:0]        hwdata = '0;
  logic [31:0]        hrdata;
  logic               hreadyout;
  logic               hresp;

  logic [3:0]         cmd_valid;
  logic [1:0]         cmd_opcode [4];
  logic [5:0]         cmd_set [4];
  logic [3:0]         cmd_way [4];
  logic [2:0]         cmd_beat [4];
  logic [3:0]         cmd_write;
  logic [127:0]       cmd_data [4];
  logic [15:0]        cmd_be [4];
  logic [3:0]         cmd_dest_valid [4];
  logic [31:0]        cmd_dest_source [4];
  logic [11:0]        cmd_dest_beat [4];
  logic [24:0]        cmd_tag [4];
  logic [3:0]         cmd_sectors [4];
  logic [3:0]         cmd_credit = '0;
  logic [3:0]         evict_done = '0;

  logic [3:0]         miss_valid;
  logic [3:0]         miss_ready = '0;
  logic [32:0]        miss_line [4];
  logic [1:0]         miss_sector [4];
  logic [3:0]         miss_entry [4];
  logic [3:0]         fill_valid = '0;
  logic [3:0]         fill_ready;
  logic [3:0]         fill_entry [4];
  logic [2:0]         fill_beat [4];
  logic [127:0]       fill_data [4];

  l2c_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // The bench works on the falling edge: it reads the outputs of the cycle,
  // sets its inputs for the same cycle and books the transfers that the next
  // rising edge completes.

  // Senders: one queue per port, sent against the credits
  typedef struct {
    logic [47:0]  header;
    logic [127:0] data;
    logic [15:0]  be;
  } request_t;

  request_t    send_queue [4][$];
  int          credits [4];
  int          credit_run [4];
  int          longest_run [4];
  int          accepted [4];
  int          acked [4];
  int unsigned last_accept_edge [4];
  bit          outstanding [4][int];
  logic [7:0]  next_source [4] = '{default: '0};

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        credits[port] = 0;
        credit_run[port] = 0;
        longest_run[port] = 0;
        send_queue[port].delete();
        outstanding[port].delete();
        req_valid[port] = 1'b0;
        if (reset_applied && (req_ready[port] || req_credit[port])) begin
          $display("ERROR: port %0d ready or credit during reset", port);
          errors++;
        end
      end else begin
        req_valid[port] = credits[port] > 0 && send_queue[port].size() > 0;
        if (req_valid[port]) begin
          req_header[port] = send_queue[port][0].header;
          req_data[port] = send_queue[port][0].data;
          req_be[port] = send_queue[port][0].be;
        end
        if (req_valid[port] && req_ready[port]) begin
          request_t sent;
          sent = send_queue[port].pop_front();
          credits[port]--;
          accepted[port]++;
          last_accept_edge[port] = edge_count;
          outstanding[port][int'(sent.header[43:36])] = 1'b1;
        end
        if (req_credit[port]) begin
          credits[port]++;
          credit_run[port]++;
          if (credit_run[port] > longest_run[port]) begin
            longest_run[port] = credit_run[port];
          end
        end else begin
          credit_run[port] = 0;
        end
        if (credits[port] > 64) begin
          $display("ERROR: port %0d holds %0d credits", port, credits[port]);
          errors++;
        end
      end
    end
  end

  // Acks: each outstanding source exactly once, on its own port
  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rst_n && ack_valid[port]) begin
        if (!outstanding[port].exists(int'(ack_source[port]))) begin
          $display("ERROR: port %0d ack for source %0d, which is not outstanding", port, ack_source[port]);
          errors++;
        end else begin
          outstanding[port].delete(int'(ack_source[port]));
          acked[port]++;
        end
      end
    end
  end

  // Data arrays: log every command and return its credit in the next cycle
  typedef struct {
    int unsigned  edge_seen;
    logic         write;
    logic [2:0]   beat;
    logic [127:0] data;
    logic [15:0]  be;
    logic [3:0]   dest_valid;
    logic [31:0]  dest_source;
    logic [11:0]  dest_beat;
  } command_t;

  command_t command_log [4][$];
  int       commands;
  logic [3:0] command_taken = '0;

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      cmd_credit[bank] = rst_n && command_taken[bank];
      command_taken[bank] = rst_n && cmd_valid[bank];
      if (!rst_n) begin
        command_log[bank].delete();
        if (reset_applied && cmd_valid[bank]) begin
          $display("ERROR: array %0d command during reset", bank);
          errors++;
        end
      end else if (cmd_valid[bank]) begin
        command_log[bank].push_back('{edge_count, cmd_write[bank], cmd_beat[bank], cmd_data[bank], cmd_be[bank],
                                      cmd_dest_valid[bank], cmd_dest_source[bank], cmd_dest_beat[bank]});
        commands++;
      end
    end
  end

  // Next level: numbered misses out, numbered fill beats in, in order
  int unsigned miss_expected [4];
  int unsigned fill_sent [4];
  int unsigned misses_taken;
  bit          next_random = 1'b1;
  logic [32:0] miss_held [4];
  logic [3:0]  miss_waiting = '0;
  logic [3:0]  fill_waiting = '0;

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        miss_expected[bank] = 0;
        fill_sent[bank] = 0;
        miss_waiting[bank] = 1'b0;
        fill_waiting[bank] = 1'b0;
        miss_ready[bank] = 1'b0;
        fill_valid[bank] = 1'b0;
        if (reset_applied && (miss_valid[bank] || fill_ready[bank])) begin
          $display("ERROR: next level %0d active during reset", bank);
          errors++;
        end
      end else if (!scan_en) begin
        if (miss_waiting[bank] && (!miss_valid[bank] || miss_line[bank] != miss_held[bank])) begin
          $display("ERROR: next level %0d miss changed before it was taken", bank);
          errors++;
        end
        miss_ready[bank] = next_random ? ($urandom_range(3) != 0) : 1'b1;
        miss_waiting[bank] = miss_valid[bank] && !miss_ready[bank];
        miss_held[bank] = miss_line[bank];
        if (miss_valid[bank] && miss_ready[bank]) begin
          if (miss_line[bank] != 33'(miss_expected[bank] % 65536)) begin
            $display("ERROR: next level %0d miss %0d taken, %0d expected", bank, miss_line[bank], miss_expected[bank]);
            errors++;
          end
          miss_expected[bank]++;
          misses_taken++;
        end
        if (!fill_waiting[bank]) begin
          fill_valid[bank] = next_random ? ($urandom_range(2) != 0) : 1'b1;
          fill_entry[bank] = '0;
          fill_beat[bank] = '0;
          fill_data[bank] = 128'(fill_sent[bank] % 65536);
        end
        fill_waiting[bank] = fill_valid[bank] && !fill_ready[bank];
        if (fill_valid[bank] && fill_ready[bank]) begin
          fill_sent[bank]++;
        end
      end
    end
  end

  // Request builders
  function automatic logic [47:0] header_of(logic [3:0] opcode, logic [7:0] source, logic [32:0] line, logic [2:0] beat);
    return {opcode, source, line, beat};
  endfunction

  function automatic logic [32:0] line_in_bank(int bank, int index);
    return {22'(index), 7'd0, 2'd0, 2'(bank)};
  endfunction

  task automatic queue_request(int port, logic [3:0] opcode, logic [32:0] line, logic [2:0] beat,
                               logic [127:0] data, logic [15:0] be);
    request_t request;
    while (outstanding[port].exists(int'(next_source[port]))) begin
      next_source[port]++;
    end
    request.header = header_of(opcode, next_source[port], line, beat);
    request.data = data;
    request.be = be;
    send_queue[port].push_back(request);
    next_source[port]++;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet++;
      for (int port = 0; port < 4; port++) begin
        if (send_queue[port].size() != 0 || outstanding[port].size() != 0 || req_valid[port]) begin
          quiet = 0;
        end
      end
    end
  endtask

  task automatic clear_logs();
    for (int bank = 0; bank < 4; bank++) begin
      command_log[bank].delete();
    end
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // AHB-Lite master
  task automatic ahb_access(logic write, logic [7:0] address, logic [2:0] size, logic [31:0] write_data,
                            output logic [31:0] read_data, output int waits);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      @(negedge clk);
    end
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    waits = 0;
    while (!hreadyout) begin
      waits++;
      @(negedge clk);
    end
    read_data = hrdata;
    @(negedge clk);
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] read_data);
    int waits;
    ahb_access(1'b0, address, 3'd2, '0, read_data, waits);
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] write_data, logic [2:0] size = 3'd2);
    logic [31:0] ignored;
    int waits;
    ahb_access(1'b1, address, size, write_data, ignored, waits);
  endtask

  // Scan outputs as seen on each rising edge while shifting. A bit set in
  // one cycle passes four bank flops and leaves the last lockup latch in
  // time for the fourth edge after the one that took it in.
  localparam int SCAN_DELAY = 4;
  logic [63:0]   scan_pattern;
  logic          scan_seen [8][$];

  always @(posedge clk) begin
    for (int chain = 0; chain < 8; chain++) begin
      if (scan_en) begin
        scan_seen[chain].push_back(scan_out[chain]);
      end
    end
  end

  // Control outputs are never unknown once the reset has reached every stage
  always @(negedge clk) begin
    if (edge_count > RESET_STAGES && $isunknown({req_ready, req_credit, ack_valid, hreadyout, hresp, cmd_valid, miss_valid, fill_ready})) begin
      $display("ERROR: unknown control output at edge %0d", edge_count);
      errors++;
    end
  end

  // Watchdog
  initial begin
    #300000;
    $display("ERROR: watchdog: the test did not finish");
    $fatal(1, "TEST FAIL");
  end

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (!(credits[0] == 64 && credits[1] == 64 && credits[2] == 64 && credits[3] == 64) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    for (int port = 0; port < 4; port++) begin
      check(credits[port] == 64, $sformatf("port %0d holds %0d credits after the walk", port, credits[port]));
      check(longest_run[port] >= 64, $sformatf("port %0d credit pulses ran %0d cycles", port, longest_run[port]));
      longest_run[port] = 0;
    end
  endtask

  task automatic expect_command(int bank, logic [3:0] dest_valid, logic write, logic [15:0] be, string what);
    command_t command;
    if (command_log[bank].size() == 0) begin
      $display("ERROR: %s: no command on array %0d", what, bank);
      errors++;
      return;
    end
    command = command_log[bank].pop_front();
    check(command.dest_valid == dest_valid, $sformatf("%s: destinations %b, %b expected", what, command.dest_valid, dest_valid));
    check(command.write == write, $sformatf("%s: write %b, %b expected", what, command.write, write));
    check(!write || command.be == be, $sformatf("%s: byte enables %h, %h expected", what, command.be, be));
  endtask

  // Test sequence
  initial begin
    logic [31:0]  value;
    int           waits;
    int           latency;
    logic [32:0]  line;
    logic [127:0] data_a;
    logic [127:0] data_b;
    logic [127:0] expected;
    command_t     command;
    int unsigned  start_edge;
    int           start_accepted;
    int           total;
    int           start_misses;
    int           start_fills;

    // Reset: everything quiet, HREADYOUT high
    repeat (RESET_STAGES + 2) @(negedge clk);
    check(hreadyout === 1'b1, "HREADYOUT low during reset");
    rst_n = 1'b1;

    // An access in the first cycle after reset waits for the walk
    repeat (RESET_STAGES) @(negedge clk);
    $display("[%0d] reset released, reading STATUS during the walk", edge_count);
    ahb_access(1'b0, 8'h04, 3'd2, '0, value, waits);
    check(value == 32'd1, "STATUS.READY not set after the walk");
    check(waits >= 64, $sformatf("only %0d wait states during the walk", waits));
    $display("[%0d] STATUS read %0h after %0d wait states", edge_count, value, waits);

    // Credits: 64 consecutive pulses on every port
    wait_credits();
    check(req_ready == 4'hF, "ready low after the walk");
    $display("[%0d] 64 credits granted on every port", edge_count);

    // Latency of a lone read to a far bank: the lane register (E3) drives the
    // bank pins through the near bank's feedthrough, so the stand-in's
    // command leaves nine cycles after acceptance
    clear_logs();
    queue_request(0, OPCODE_READ, line_in_bank(1, 5), 3'd2, '0, '0);
    wait_idle();
    command = command_log[1][0];
    latency = int'(command.edge_seen) - int'(last_accept_edge[0]) - 1;
    check(latency == 9, $sformatf("array command driven %0d cycles after acceptance, 9 expected", latency));
    $display("[%0d] lone read: array command driven %0d cycles after acceptance", edge_count, latency);
    expect_command(1, 4'b0001, 1'b0, '0, "lone read");

    // Four reads of one line in one cycle form one group
    clear_logs();
    line = line_in_bank(2, 9);
    for (int port = 0; port < 4; port++) begin
      queue_request(port, OPCODE_READ, line, 3'(port), '0, '0);
    end
    wait_idle();
    check(command_log[2].size() == 1, $sformatf("four reads gave %0d commands", command_log[2].size()));
    command = command_log[2][0];
    check(command.dest_beat == {3'd3, 3'd2, 3'd1, 3'd0}, "read group beats");
    expect_command(2, 4'b1111, 1'b0, '0, "read group");
    $display("[%0d] four same-line reads: one group", edge_count);

    // Writes to one beat combine, the higher port winning; a read waits
    clear_logs();
    line = line_in_bank(3, 17);
    for (int index = 0; index < 16; index++) begin
      data_a[8*index +: 8] = 8'hA0 + 8'(index);
      data_b[8*index +: 8] = 8'hB0 + 8'(index);
    end
    queue_request(0, OPCODE_WRITE, line, 3'd4, data_a, 16'h00FF);
    queue_request(1, OPCODE_WRITE, line, 3'd4, data_b, 16'h0FF0);
    queue_request(2, OPCODE_READ, line, 3'd4, '0, '0);
    queue_request(3, OPCODE_WRITE, line, 3'd5, data_a, 16'hFFFF);
    wait_idle();
    check(command_log[3].size() == 2, $sformatf("write group gave %0d commands", command_log[3].size()));
    command = command_log[3][0];
    expected = '0;
    expected[31:0] = data_a[31:0];
    expected[95:32] = data_b[95:32];
    check(command.data == expected, $sformatf("combined data %h, %h expected", command.data, expected));
    check(command.beat == 3'd4, "combined write beat");
    expect_command(3, 4'b0000, 1'b1, 16'h0FFF, "combined writes");
    expect_command(3, 4'b0100, 1'b1, 16'hFFFF, "read then write");
    $display("[%0d] same-beat writes combined", edge_count);

    // An atomic joins reads ahead of it, and nothing joins after it
    clear_logs();
    line = line_in_bank(0, 33);
    queue_request(0, OPCODE_READ, line, 3'd1, '0, '0);
    queue_request(1, OPCODE_ATOMIC, line, 3'd1, data_b, 16'h000F);
    queue_request(2, OPCODE_READ, line, 3'd1, '0, '0);
    wait_idle();
    expect_command(0, 4'b0011, 1'b1, 16'h000F, "read and atomic");
    expect_command(0, 4'b0100, 1'b0, '0, "read after atomic");
    clear_logs();
    queue_request(0, OPCODE_ATOMIC, line, 3'd1, data_a, 16'hF000);
    queue_request(1, OPCODE_READ, line, 3'd1, '0, '0);
    queue_request(2, 4'd9, line, 3'd1, '0, '0);
    wait_idle();
    expect_command(0, 4'b0001, 1'b1, 16'hF000, "atomic alone");
    expect_command(0, 4'b0110, 1'b0, '0, "reads after atomic, reserved opcode as read");
    clear_logs();
    queue_request(0, OPCODE_WRITE, line, 3'd1, data_a, 16'h0001);
    queue_request(1, OPCODE_ATOMIC, line, 3'd1, data_b, 16'h0002);
    queue_request(2, OPCODE_WRITE, line, 3'd1, data_a, 16'h0004);
    wait_idle();
    expect_command(0, 4'b0000, 1'b1, 16'h0001, "write before atomic");
    expect_command(0, 4'b0010, 1'b1, 16'h0002, "atomic after write");
    expect_command(0, 4'b0000, 1'b1, 16'h0004, "write after atomic");
    $display("[%0d] atomic groups", edge_count);

    // With COALESCE off every group has one member, in port order
    ahb_write(8'h00, 32'd0);
    ahb_read(8'h00, value);
    check(value == 32'd0, "CTRL.COALESCE did not clear");
    clear_logs();
    line = line_in_bank(1, 40);
    for (int port = 0; port < 4; port++) begin
      queue_request(port, OPCODE_READ, line, 3'd0, '0, '0);
    end
    wait_idle();
    for (int port = 0; port < 4; port++) begin
      expect_command(1, 4'(1 << port), 1'b0, '0, $sformatf("no coalescing, port %0d", port));
    end
    ahb_write(8'h00, 32'd1);
    $display("[%0d] coalescing off: one member per group", edge_count);

    // A head left out of a group leads the next group for its line, so a
    // stream on a lower port to that line cannot hold it back
    for (int coalescing = 1; coalescing >= 0; coalescing--) begin
      int waited;
      int start_acked;
      ahb_write(8'h00, 32'(coalescing));
      line = line_in_bank(1, 61 + coalescing);
      for (int index = 0; index < 400; index++) begin
        queue_request(0, coalescing ? OPCODE_ATOMIC : OPCODE_READ, line, 3'd2, data_a, 16'h0001);
      end
      repeat (80) @(negedge clk);
      start_acked = acked[1];
      queue_request(1, coalescing ? OPCODE_WRITE : OPCODE_READ, line, 3'd2, data_b, 16'h0100);
      waited = 0;
      while (acked[1] == start_acked && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      check(acked[1] != start_acked, "port 1 was never acknowledged");
      check(waited < 30 && send_queue[0].size() > 0,
            $sformatf("port 1 (coalescing %0d) was acknowledged after %0d cycles, with %0d of the stream on port 0 left",
                      coalescing, waited, send_queue[0].size()));
      $display("[%0d] port 1 behind a stream on port 0 to its line (coalescing %0d): acknowledged after %0d cycles, %0d of the stream left",
               edge_count, coalescing, waited, send_queue[0].size());
      wait_idle();
    end
    ahb_write(8'h00, 32'd1);

    // Registers
    wait_idle();
    total = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    ahb_read(8'h08, value);
    check(value == 32'(total), $sformatf("REQ_COUNT %0d, %0d expected", value, total));
    ahb_read(8'h0C, value);
    check(value == 32'(commands), $sformatf("GROUP_COUNT %0d, %0d expected", value, commands));
    total = acked[0] + acked[1] + acked[2] + acked[3];
    ahb_read(8'h10, value);
    check(value == 32'(total), $sformatf("ACK_COUNT %0d, %0d expected", value, total));
    ahb_write(8'h08, 32'hDEAD_BEEF);
    ahb_read(8'h08, value);
    check(value == 32'd0, "REQ_COUNT did not clear");
    ahb_write(8'h00, 32'h0000_0003);
    ahb_read(8'h00, value);
    check(value == 32'd1, $sformatf("CTRL reads %h, reserved bit 1 must read 0", value));
    ahb_write(8'h00, 32'd0, 3'd0);
    ahb_read(8'h00, value);
    check(value == 32'd1, "byte write changed CTRL");
    ahb_read(8'h14, value);
    check(value == 32'd0, "unlisted register not 0");
    ahb_read(8'hFC, value);
    check(value == 32'd0, "unlisted register not 0");
    $display("[%0d] registers read and cleared", edge_count);

    // Sustained reads spread over the four banks in every cycle
    wait_idle();
    for (int index = 0; index < 2000; index++) begin
      for (int port = 0; port < 4; port++) begin
        queue_request(port, OPCODE_READ, line_in_bank((port + index) % 4, $urandom_range(200)), 3'($urandom), '0, '0);
      end
    end
    start_edge = edge_count;
    start_accepted = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    wait_idle();
    total = accepted[0] + accepted[1] + accepted[2] + accepted[3] - start_accepted;
    begin
      real rate;
      rate = real'(total) / real'(last_accept_edge[0] - start_edge);
      check(rate >= 3.9, $sformatf("sustained rate %0.3f requests a cycle", rate));
      $display("[%0d] sustained rate %0.3f requests a cycle over %0d requests", edge_count, rate, total);
    end

    // One bank for every port: one group a cycle
    for (int index = 0; index < 300; index++) begin
      for (int port = 0; port < 4; port++) begin
        queue_request(port, OPCODE_READ, line_in_bank(2, 4 * index + port), 3'd0, '0, '0);
      end
    end
    start_edge = edge_count;
    start_accepted = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    wait_idle();
    total = accepted[0] + accepted[1] + accepted[2] + accepted[3] - start_accepted;
    $display("[%0d] one bank: %0d requests in %0d cycles", edge_count, total, edge_count - start_edge);
    check(edge_count - start_edge < 1300, "one bank ran slower than a group a cycle");

    // Mixed traffic on a few lines
    for (int index = 0; index < 3000; index++) begin
      for (int port = 0; port < 4; port++) begin
        int choice;
        logic [3:0] opcode;
        choice = $urandom_range(9);
        opcode = (choice < 6) ? OPCODE_READ : (choice < 9) ? OPCODE_WRITE : OPCODE_ATOMIC;
        queue_request(port, opcode, line_in_bank($urandom_range(3), $urandom_range(2)), 3'($urandom_range(1)),
                      {$urandom, $urandom, $urandom, $urandom}, 16'($urandom));
      end
    end
    wait_idle();
    ahb_read(8'h0C, value);
    check(value == 32'(commands), $sformatf("GROUP_COUNT %0d, %0d array commands", value, commands));
    $display("[%0d] mixed traffic done, %0d groups in all", edge_count, commands);

    // Next-level registers at full rate
    next_random = 1'b0;
    repeat (4) @(negedge clk);
    start_misses = int'(misses_taken);
    start_fills = int'(fill_sent[0] + fill_sent[1] + fill_sent[2] + fill_sent[3]);
    repeat (200) @(negedge clk);
    total = int'(misses_taken) - start_misses;
    check(total >= 4 * 199, $sformatf("%0d misses in 200 cycles at full rate", total));
    next_random = 1'b1;
    $display("[%0d] next level: %0d misses in 200 cycles at full rate", edge_count, total);

    // Reset in mid-traffic, then the first access after it
    for (int index = 0; index < 1000; index++) begin
      for (int port = 0; port < 4; port++) begin
        queue_request(port, OPCODE_READ, line_in_bank($urandom_range(3), $urandom_range(50)), 3'd0, '0, '0);
      end
    end
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_STAGES + 1) @(negedge clk);
    rst_n = 1'b1;
    queue_request(1, OPCODE_READ, line_in_bank(3, 3), 3'd0, '0, '0);
    repeat (RESET_STAGES) @(negedge clk);
    ahb_read(8'h08, value);
    check(value == 32'd0, $sformatf("REQ_COUNT %0d after reset", value));
    wait_credits();
    wait_idle();
    check(acked[1] > 0 && outstanding[1].size() == 0, "first request after reset not acknowledged");
    $display("[%0d] reset in mid-traffic: credits granted again, first request acknowledged", edge_count);

    // Scan chains: four bank segments and four lockup latches
    scan_en = 1'b1;
    scan_pattern = {$urandom, $urandom};
    for (int step = 0; step < 64; step++) begin
      scan_in = {8{scan_pattern[step]}} ^ 8'(step);
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    for (int chain = 0; chain < 8; chain++) begin
      for (int step = 0; step < 56; step++) begin
        check(scan_seen[chain][step + SCAN_DELAY] == (scan_pattern[step] ^ (step >> chain & 1)),
              $sformatf("scan chain %0d bit %0d", chain, step));
      end
    end
    $display("[%0d] scan chains shift through four bank segments", edge_count);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
