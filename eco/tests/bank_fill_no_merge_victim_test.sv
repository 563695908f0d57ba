// Bank check: a refilled line waits for its victim

`timescale 1ns/1ps

module bank_fill_no_merge_victim_test;
  import l2c_pkg::*;

  localparam int TIMEOUT = 4000;
  localparam int HOLD_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         init_done;
  logic         xbar_valid = 1'b0;
  logic [32:0]  xbar_line = '0;
  logic [3:0]   xbar_member_valid = '0;
  logic [7:0]   xbar_member_op = '0;
  logic [31:0]  xbar_member_source = '0;
  logic [11:0]  xbar_member_beat = '0;
  logic [127:0] xbar_data = '0;
  logic [15:0]  xbar_be = '0;
  logic         xbar_credit;
  logic [3:0]   ack_valid;
  logic [31:0]  ack_source;
  logic [3:0]   ack_credit = '0;
  logic         array_cmd_valid;
  logic [1:0]   array_cmd_opcode;
  logic [5:0]   array_cmd_set;
  logic [3:0]   array_cmd_way;
  logic [2:0]   array_cmd_beat;
  logic         array_cmd_write;
  logic [127:0] array_cmd_data;
  logic [15:0]  array_cmd_be;
  logic [3:0]   array_cmd_dest_valid;
  logic [31:0]  array_cmd_dest_source;
  logic [11:0]  array_cmd_dest_beat;
  logic [24:0]  array_cmd_tag;
  logic [3:0]   array_cmd_sectors;
  logic         array_cmd_credit = 1'b0;
  logic         array_evict_done = 1'b0;
  logic         next_miss_valid;
  logic         next_miss_ready = 1'b1;
  logic [32:0]  next_miss_line;
  logic [1:0]   next_miss_sector;
  logic [3:0]   next_miss_entry;
  logic         next_fill_valid = 1'b0;
  logic         next_fill_ready;
  logic [3:0]   next_fill_entry = '0;
  logic [2:0]   next_fill_beat = '0;
  logic [127:0] next_fill_data = '0;
  logic [FT_NORTH_W-1:0] ft_north_in = '0;
  logic [FT_NORTH_W-1:0] ft_north_out;
  logic [FT_SOUTH_W-1:0] ft_south_in = '0;
  logic [FT_SOUTH_W-1:0] ft_south_out;

  l2c_bank dut (.*);

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop at the first fault
  task automatic fail(string what);
    $display("CHECK FAIL: %s (cycle %0d)", what, cycle);
    $fatal(1, what);
  endtask

  // Data array: every command returns its credit in the next cycle, and a
  // write-back is done in the next cycle unless the test holds write-backs.
  // Every command is kept.
  typedef struct {
    int           cycle;
    logic [1:0]   opcode;
    logic [2:0]   beat;
    logic         write;
    logic [127:0] data;
    logic [3:0]   dest_valid;
    logic [31:0]  dest_source;
  } command_t;

  command_t commands [$];

  bit hold_evicts = 1'b0;
  int evicts_held = 0;
  int evict_done_cycle = 0;

  always @(posedge clk) begin
    array_cmd_credit <= rst_n && array_cmd_valid;
    array_evict_done <= 1'b0;
    if (rst_n && array_cmd_valid && array_cmd_opcode == ARRAY_EVICT) begin
      evicts_held++;
    end
    if (rst_n && !hold_evicts && evicts_held > 0 && !(array_cmd_valid && array_cmd_opcode == ARRAY_EVICT)) begin
      array_evict_done <= 1'b1;
      evicts_held--;
      evict_done_cycle = cycle + 1;
    end
    if (rst_n && array_cmd_valid) begin
      commands.push_back('{cycle, array_cmd_opcode, array_cmd_beat, array_cmd_write, array_cmd_data,
                           array_cmd_dest_valid, array_cmd_dest_source});
    end
  end

  // Acknowledgements return their credits in the next cycle
  int ack_cycle [4][256];

  always @(posedge clk) begin
    ack_credit <= rst_n ? ack_valid : '0;
    for (int port = 0; port < 4; port++) begin
      if (rst_n && ack_valid[port]) begin
        ack_cycle[port][ack_source[8*port +: 8]] = cycle;
      end
    end
  end

  function automatic bit acked(int port, logic [7:0] source);
    return ack_cycle[port][source] > 0;
  endfunction

  // Find the first command that reads for a port and source, or that matches
  // an opcode, beat and write flag from a given cycle on
  function automatic int read_command(int port, logic [7:0] source);
    foreach (commands[index]) begin
      if (commands[index].opcode == ARRAY_ACCESS && commands[index].dest_valid[port] &&
          commands[index].dest_source[8*port +: 8] == source) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int beat_command(logic [1:0] opcode, logic [2:0] beat, logic write, int since);
    foreach (commands[index]) begin
      if (commands[index].cycle >= since && commands[index].opcode == opcode && commands[index].beat == beat &&
          commands[index].write == write) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Next level: every miss is taken at once and its beats wait for the test
  logic [3:0] miss_entry_seen [logic [34:0]];

  always @(posedge clk) begin
    if (rst_n && next_miss_valid && next_miss_ready) begin
      miss_entry_seen[{next_miss_line, next_miss_sector}] = next_miss_entry;
      $display("check: cycle %0d miss line %h sector %0d entry %0d", cycle, next_miss_line, next_miss_sector,
               next_miss_entry);
    end
  end

  task automatic wait_miss(logic [32:0] line, logic [1:0] sector, int limit, output logic [3:0] entry);
    for (int waited = 0; waited < limit && !miss_entry_seen.exists({line, sector}); waited++) begin
      @(negedge clk);
    end
    if (!miss_entry_seen.exists({line, sector})) begin
      fail($sformatf("no miss for line %h sector %0d", line, sector));
    end
    entry = miss_entry_seen[{line, sector}];
  endtask

  function automatic logic [127:0] fill_data_of(logic [3:0] entry, logic [2:0] beat);
    return {96'h0, 16'(entry), 16'(beat)};
  endfunction

  // Deliver one fill beat through the valid and ready handshake
  task automatic fill_beat(logic [3:0] entry, logic [2:0] beat);
    @(negedge clk);
    next_fill_valid = 1'b1;
    next_fill_entry = entry;
    next_fill_beat = beat;
    next_fill_data = fill_data_of(entry, beat);
    do begin
      @(posedge clk);
    end while (!next_fill_ready);
    @(negedge clk);
    next_fill_valid = 1'b0;
    $display("check: cycle %0d fill entry %0d beat %0d", cycle, entry, beat);
  endtask

  // Send a group of one member against a crossbar credit
  int xbar_credits = 0;

  always @(posedge clk) begin
    if (rst_n && xbar_credit) begin
      xbar_credits++;
    end
  end

  task automatic send_member(logic [32:0] line, int port, logic [1:0] op, logic [7:0] source, logic [2:0] beat,
                             logic [127:0] data = '0, logic [15:0] be = '0);
    while (xbar_credits == 0) begin
      @(negedge clk);
    end
    @(negedge clk);
    xbar_valid = 1'b1;
    xbar_line = line;
    xbar_member_valid = 4'(1 << port);
    xbar_member_op = 8'(op) << (2 * port);
    xbar_member_source = 32'(source) << (8 * port);
    xbar_member_beat = 12'(beat) << (3 * port);
    xbar_data = data;
    xbar_be = be;
    xbar_credits--;
    @(negedge clk);
    xbar_valid = 1'b0;
    $display("check: cycle %0d %s line %h beat %0d from port %0d source %0d", cycle,
             op == MEMBER_WRITE ? "write" : "read", line, beat, port, source);
  endtask

  // Wait for a read's data access and its acknowledgement
  task automatic wait_served(int port, logic [7:0] source, int limit, string what);
    for (int waited = 0; waited < limit && !(read_command(port, source) >= 0 && acked(port, source)); waited++) begin
      @(negedge clk);
    end
    if (read_command(port, source) < 0 || !acked(port, source)) begin
      fail($sformatf("%s: port %0d source %0d not served", what, port, source));
    end
    $display("check: %s served by cycle %0d", what, cycle);
  endtask

  // Sixteen lines fill every way of one set, and a seventeenth replaces one of them
  localparam int WAYS = 16;
  localparam logic [5:0] SET = 6'd9;
  localparam logic [32:0] LINE_REFILLED = {25'd40, SET, 2'd2};
  localparam logic [32:0] LINE_OTHER = {25'd41, 6'd10, 2'd2};
  localparam int GROUPS = 6;

  function automatic logic [32:0] line_of_way(int way);
    return {25'(way + 1), SET, 2'd2};
  endfunction

  // Bring a line in with a read of beat 0, or make it dirty with a write
  task automatic bring_in(logic [32:0] line, logic [1:0] op, logic [7:0] source);
    logic [3:0] entry;
    send_member(line, 0, op, source, 3'd0, {8{16'h5a5a}}, 16'hffff);
    wait_miss(line, 2'd0, 40, entry);
    fill_beat(entry, 3'd0);
    fill_beat(entry, 3'd1);
    for (int waited = 0; waited < 100 && !acked(0, source); waited++) begin
      @(negedge clk);
    end
    if (!acked(0, source)) begin
      fail($sformatf("line %h was not brought in", line));
    end
  endtask

  initial begin
    logic [3:0] entry;
    int         evict;
    int         filled;
    int         sent_at [GROUPS + 1];
    int         first_ack;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    xbar_credits = INPUT_QUEUE_DEPTH;
    while (!init_done) begin
      @(negedge clk);
    end
    $display("check: walk ended at cycle %0d", cycle);

    // Make every way of the set dirty, so that the next line's victim needs a write-back
    for (int way = 0; way < WAYS; way++) begin
      bring_in(line_of_way(way), MEMBER_WRITE, 8'(way));
    end
    bring_in(LINE_OTHER, MEMBER_READ, 8'd20);
    $display("check: cycle %0d the set holds %0d dirty lines", cycle, WAYS);

    // Allocate a new line, hold its victim's write-back and fill the new sector at once
    hold_evicts = 1'b1;
    send_member(LINE_REFILLED, 0, MEMBER_READ, 8'd30, 3'd0);
    wait_miss(LINE_REFILLED, 2'd0, 40, entry);
    evict = beat_command(ARRAY_EVICT, 3'd0, 1'b0, 0);
    if (evict < 0) begin
      fail("the new line's allocation sent no evict");
    end
    fill_beat(entry, 3'd0);
    fill_beat(entry, 3'd1);
    filled = cycle;
    wait_served(0, 8'd30, 100, "allocating read");

    // Send reads of the filled beats, one group every two cycles, then a read of another set
    for (int group = 0; group < GROUPS; group++) begin
      send_member(LINE_REFILLED, group % 4, MEMBER_READ, 8'(40 + group), 3'(group % 2));
      sent_at[group] = cycle;
    end
    send_member(LINE_OTHER, 0, MEMBER_READ, 8'd50, 3'd0);
    sent_at[GROUPS] = cycle;
    while (cycle < filled + HOLD_CYCLES) begin
      @(negedge clk);
      for (int group = 0; group < GROUPS; group++) begin
        if (acked(group % 4, 8'(40 + group))) begin
          fail($sformatf("a read of a refilled line was performed while its victim's write-back was pending (read %0d, sent at %0d, acknowledged at %0d)",
                         group, sent_at[group], ack_cycle[group % 4][8'(40 + group)]));
        end
      end
    end
    $display("check: cycle %0d no read of the refilled line performed %0d cycles after its fill, other line %s",
             cycle, HOLD_CYCLES, acked(0, 8'd50) ? "served" : "held too");

    // Release the write-back, so that the entry retires and every read is served
    hold_evicts = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      wait_served(group % 4, 8'(40 + group), 200, $sformatf("read %0d of the refilled line", group));
    end
    wait_served(0, 8'd50, 200, "read of the other line");
    first_ack = ack_cycle[0][8'd40];
    for (int group = 0; group < GROUPS; group++) begin
      $display("check: read %0d of the refilled line sent at %0d, acknowledged at %0d (%0d cycles)", group,
               sent_at[group], ack_cycle[group % 4][8'(40 + group)], ack_cycle[group % 4][8'(40 + group)] - sent_at[group]);
      if (ack_cycle[group % 4][8'(40 + group)] < first_ack) begin
        first_ack = ack_cycle[group % 4][8'(40 + group)];
      end
    end
    $display("check: read of the other line sent at %0d, acknowledged at %0d (%0d cycles)", sent_at[GROUPS],
             ack_cycle[0][8'd50], ack_cycle[0][8'd50] - sent_at[GROUPS]);
    $display("check: write-back accepted at cycle %0d, first read of the refilled line acknowledged %0d cycles later",
             evict_done_cycle, first_ack - evict_done_cycle);

    // Close with the bench's verdict line too, which sign-off's runs read
    $display("CHECK PASS");
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      fail("watchdog");
    end
  end

endmodule
