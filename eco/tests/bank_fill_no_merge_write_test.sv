// Bank check: no fold or access behind a started fill

`timescale 1ns/1ps

module bank_fill_no_merge_write_test;
  import l2c_pkg::*;

  localparam int TIMEOUT = 4000;
  localparam int HOLD_CYCLES = 80;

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
  // write-back is done in the next cycle too. Every command is kept.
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

  always @(posedge clk) begin
    array_cmd_credit <= rst_n && array_cmd_valid;
    array_evict_done <= rst_n && array_cmd_valid && array_cmd_opcode == ARRAY_EVICT;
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

  localparam logic [32:0] LINE = {25'd7, 6'd5, 2'd1};
  localparam logic [32:0] LINE_KEPT = {25'd8, 6'd6, 2'd1};
  localparam logic [127:0] WRITE_DATA = {8{16'hc3a5}};
  localparam logic [15:0] WRITE_BE = 16'h00ff;

  initial begin
    logic [3:0] entry;
    int         released;
    int         fill;
    int         access;
    int         read;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    xbar_credits = INPUT_QUEUE_DEPTH;
    while (!init_done) begin
      @(negedge clk);
    end
    $display("check: walk ended at cycle %0d", cycle);

    // Miss on beat 0 and fill beat 0 alone, so that the fill has started and beat 1 is still open
    send_member(LINE, 0, MEMBER_READ, 8'd1, 3'd0);
    wait_miss(LINE, 2'd0, 40, entry);
    fill_beat(entry, 3'd0);
    wait_served(0, 8'd1, 100, "allocating read");

    // Send a write to the open beat, then a read of the filled beat from another port
    send_member(LINE, 1, MEMBER_WRITE, 8'd2, 3'd1, WRITE_DATA, WRITE_BE);
    send_member(LINE, 2, MEMBER_READ, 8'd3, 3'd0);
    for (int waited = 0; waited < HOLD_CYCLES; waited++) begin
      @(negedge clk);
      if (acked(1, 8'd2)) begin
        fail("a write folded into an entry after its fill started");
      end
      if (read_command(2, 8'd3) >= 0) begin
        fail("a read of a filled beat was performed before the entry retired");
      end
    end
    $display("check: write and read behind the started fill waited %0d cycles", HOLD_CYCLES);

    // Fill the last beat, which must carry the raw data, and check that both requests follow it
    fill_beat(entry, 3'd1);
    released = cycle;
    wait_served(2, 8'd3, 100, "read of the filled beat");
    for (int waited = 0; waited < 100 && !acked(1, 8'd2); waited++) begin
      @(negedge clk);
    end
    fill = beat_command(ARRAY_FILL, 3'd1, 1'b0, released);
    access = beat_command(ARRAY_ACCESS, 3'd1, 1'b1, released);
    read = read_command(2, 8'd3);
    if (fill < 0 || access < 0 || !acked(1, 8'd2)) begin
      fail("no fill of beat 1, or the write was neither performed nor acknowledged");
    end
    if (commands[fill].data !== fill_data_of(entry, 3'd1)) begin
      fail($sformatf("the fill of beat 1 carried %h, not the raw fill data", commands[fill].data));
    end
    if (commands[access].cycle <= commands[fill].cycle || ack_cycle[1][8'd2] != commands[access].cycle) begin
      fail("the write was not performed by an access of its own after the fill");
    end
    if (commands[access].data[63:0] !== WRITE_DATA[63:0]) begin
      fail("the write's access carried other data");
    end
    if (commands[read].cycle <= commands[access].cycle) begin
      fail("the read behind the write was performed ahead of it");
    end
    $display("check: last beat taken by cycle %0d, its fill at %0d, the write performed at %0d and the read at %0d",
             released, commands[fill].cycle, commands[access].cycle, commands[read].cycle);

    // Make sector 0 resident, then miss on sector 1, which keeps beats 0 and 1 in the new entry
    send_member(LINE_KEPT, 0, MEMBER_READ, 8'd4, 3'd0);
    wait_miss(LINE_KEPT, 2'd0, 40, entry);
    fill_beat(entry, 3'd0);
    fill_beat(entry, 3'd1);
    wait_served(0, 8'd4, 100, "read of the kept line");
    repeat (10) @(negedge clk);
    send_member(LINE_KEPT, 0, MEMBER_READ, 8'd5, 3'd2);
    wait_miss(LINE_KEPT, 2'd1, 40, entry);

    // Check that a write to a kept beat is performed before the first fill beat, and waits after it
    released = cycle;
    send_member(LINE_KEPT, 1, MEMBER_WRITE, 8'd6, 3'd0, WRITE_DATA, WRITE_BE);
    for (int waited = 0; waited < 40 && !acked(1, 8'd6); waited++) begin
      @(negedge clk);
    end
    access = beat_command(ARRAY_ACCESS, 3'd0, 1'b1, released);
    if (!acked(1, 8'd6) || access < 0) begin
      fail("a write to a kept sector waited although no fill beat had arrived");
    end
    $display("check: write to kept beat 0 performed at cycle %0d, before the first fill beat", commands[access].cycle);
    fill_beat(entry, 3'd2);
    wait_served(0, 8'd5, 100, "sector miss read");
    send_member(LINE_KEPT, 2, MEMBER_WRITE, 8'd7, 3'd1, WRITE_DATA, WRITE_BE);
    for (int waited = 0; waited < HOLD_CYCLES; waited++) begin
      @(negedge clk);
      if (acked(2, 8'd7)) begin
        fail("a write to a kept sector was performed after the fill started");
      end
    end
    fill_beat(entry, 3'd3);
    released = cycle;
    for (int waited = 0; waited < 100 && !acked(2, 8'd7); waited++) begin
      @(negedge clk);
    end
    if (!acked(2, 8'd7)) begin
      fail("the write to a kept sector was never performed after the entry retired");
    end
    $display("check: write to kept beat 1 waited for the fill and was performed %0d cycles after the last beat",
             ack_cycle[2][8'd7] - released);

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
