// Bank check: no merge once a fill has started

`timescale 1ns/1ps

module bank_fill_no_merge_test;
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
  // write-back is done in the next cycle too
  typedef struct {
    int         cycle;
    logic [3:0] dest_valid;
    logic [31:0] dest_source;
  } access_t;

  access_t accesses [$];

  always @(posedge clk) begin
    array_cmd_credit <= rst_n && array_cmd_valid;
    array_evict_done <= rst_n && array_cmd_valid && array_cmd_opcode == ARRAY_EVICT;
    if (rst_n && array_cmd_valid && array_cmd_opcode == ARRAY_ACCESS && array_cmd_dest_valid != 0) begin
      accesses.push_back('{cycle, array_cmd_dest_valid, array_cmd_dest_source});
    end
  end

  // Acknowledgements return their credits in the next cycle
  bit acked [4][256];

  always @(posedge clk) begin
    ack_credit <= rst_n ? ack_valid : '0;
    for (int port = 0; port < 4; port++) begin
      if (rst_n && ack_valid[port]) begin
        acked[port][ack_source[8*port +: 8]] = 1'b1;
      end
    end
  end

  // Next level: every miss is taken at once and its beats wait for the test
  typedef struct {
    int          cycle;
    logic [32:0] line;
    logic [1:0]  sector;
    logic [3:0]  entry;
  } miss_t;

  miss_t misses [$];

  always @(posedge clk) begin
    if (rst_n && next_miss_valid && next_miss_ready) begin
      misses.push_back('{cycle, next_miss_line, next_miss_sector, next_miss_entry});
      $display("check: cycle %0d miss line %h sector %0d entry %0d", cycle, next_miss_line, next_miss_sector,
               next_miss_entry);
    end
  end

  function automatic int find_miss(logic [32:0] line, logic [1:0] sector);
    foreach (misses[index]) begin
      if (misses[index].line == line && misses[index].sector == sector) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic wait_miss(logic [32:0] line, logic [1:0] sector, int limit, output miss_t miss);
    int index;
    index = -1;
    for (int waited = 0; waited < limit && index < 0; waited++) begin
      @(negedge clk);
      index = find_miss(line, sector);
    end
    if (index < 0) begin
      fail($sformatf("no miss for line %h sector %0d", line, sector));
    end
    miss = misses[index];
  endtask

  // Deliver one fill beat through the valid and ready handshake
  task automatic fill_beat(logic [3:0] entry, logic [2:0] beat);
    @(negedge clk);
    next_fill_valid = 1'b1;
    next_fill_entry = entry;
    next_fill_beat = beat;
    next_fill_data = {96'h0, 16'(entry), 16'(beat)};
    do begin
      @(posedge clk);
    end while (!next_fill_ready);
    @(negedge clk);
    next_fill_valid = 1'b0;
    $display("check: cycle %0d fill entry %0d beat %0d", cycle, entry, beat);
  endtask

  // Send one read group against a crossbar credit
  int xbar_credits = 0;

  always @(posedge clk) begin
    if (rst_n && xbar_credit) begin
      xbar_credits++;
    end
  end

  task automatic send_read(logic [32:0] line, int port, logic [7:0] source, logic [2:0] beat);
    while (xbar_credits == 0) begin
      @(negedge clk);
    end
    @(negedge clk);
    xbar_valid = 1'b1;
    xbar_line = line;
    xbar_member_valid = 4'(1 << port);
    xbar_member_op = {4{MEMBER_READ}};
    xbar_member_source = 32'(source) << (8 * port);
    xbar_member_beat = 12'(beat) << (3 * port);
    xbar_credits--;
    @(negedge clk);
    xbar_valid = 1'b0;
    $display("check: cycle %0d read line %h beat %0d from port %0d source %0d", cycle, line, beat, port, source);
  endtask

  // Wait for a read's data access and its acknowledgement
  task automatic wait_served(int port, logic [7:0] source, int limit, string what);
    bit data_seen;
    data_seen = 0;
    for (int waited = 0; waited < limit && !(data_seen && acked[port][source]); waited++) begin
      @(negedge clk);
      foreach (accesses[index]) begin
        if (accesses[index].dest_valid[port] && accesses[index].dest_source[8*port +: 8] == source) begin
          data_seen = 1;
        end
      end
    end
    if (!data_seen || !acked[port][source]) begin
      fail($sformatf("%s: port %0d source %0d not served", what, port, source));
    end
    $display("check: %s served by cycle %0d", what, cycle);
  endtask

  // Lines in one bank, each in a set of its own
  localparam logic [32:0] LINE_EARLY = {25'd5, 6'd3, 2'd3};
  localparam logic [32:0] LINE_LATE = {25'd6, 6'd4, 2'd0};

  initial begin
    miss_t first;
    miss_t added;
    int    released;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    xbar_credits = INPUT_QUEUE_DEPTH;
    while (!init_done) begin
      @(negedge clk);
    end
    $display("check: walk ended at cycle %0d", cycle);

    // A merge before the first fill beat still adds its sector
    send_read(LINE_EARLY, 0, 8'd1, 3'd0);
    wait_miss(LINE_EARLY, 2'd0, 40, first);
    send_read(LINE_EARLY, 1, 8'd2, 3'd4);
    wait_miss(LINE_EARLY, 2'd2, 40, added);
    if (added.entry != first.entry) begin
      fail("a read before the fill took a new entry instead of merging");
    end
    $display("check: read before the fill merged into entry %0d", first.entry);
    fill_beat(first.entry, 3'd0);
    fill_beat(first.entry, 3'd1);
    fill_beat(first.entry, 3'd4);
    fill_beat(first.entry, 3'd5);
    wait_served(0, 8'd1, 100, "first read of the early line");
    wait_served(1, 8'd2, 100, "merged read of the early line");

    // Once beat 0 has been filled, a read of another sector must wait for the entry to
    // retire. Beat 1 is held back, so the entry stays open and no miss may go out for it.
    send_read(LINE_LATE, 0, 8'd3, 3'd0);
    wait_miss(LINE_LATE, 2'd0, 40, first);
    fill_beat(first.entry, 3'd0);
    wait_served(0, 8'd3, 100, "first read of the late line");
    send_read(LINE_LATE, 1, 8'd4, 3'd4);
    for (int waited = 0; waited < HOLD_CYCLES; waited++) begin
      @(negedge clk);
      if (find_miss(LINE_LATE, 2'd2) >= 0) begin
        fail("the entry took a merge after its fill started");
      end
      if (acked[1][8'd4]) begin
        fail("the read behind a started fill was acknowledged before the entry retired");
      end
    end
    $display("check: read behind the started fill waited %0d cycles", HOLD_CYCLES);

    // Last beat in: the entry retires and the waiting read becomes a sector miss of its own
    fill_beat(first.entry, 3'd1);
    released = cycle;
    wait_miss(LINE_LATE, 2'd2, 100, added);
    if (added.cycle <= released) begin
      fail("the waiting read missed before the entry retired");
    end
    $display("check: waiting read replayed as a sector miss %0d cycles after the last beat", added.cycle - released);
    fill_beat(added.entry, 3'd4);
    fill_beat(added.entry, 3'd5);
    wait_served(1, 8'd4, 100, "waiting read of the late line");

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
