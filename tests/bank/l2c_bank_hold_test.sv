// Bank test with held credits and write-backs

`timescale 1ns/1ps

module l2c_bank_hold_test;

  import l2c_pkg::*;

  localparam int TIMEOUT = 40000;
  localparam int HELD_READS = 12;
  localparam logic [5:0] CLEAN_SET = 6'd13;
  localparam logic [5:0] BUSY_SET = 6'd30;
  localparam logic [5:0] HELD_SETS [MISS_ENTRIES] = '{6'd56, 6'd57, 6'd58, 6'd59, 6'd60, 6'd61, 6'd62, 6'd63,
                                                      6'd40, 6'd41, 6'd42, 6'd43};
  localparam logic [5:0] VICTIM_SET = 6'd12;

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
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(string what);
    $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  function automatic logic [32:0] line_of(int tag, logic [5:0] set);
    return {25'(tag), set, set[1:0]};
  endfunction

  // Next level, reference and data array contents
  logic [127:0] backing [bit [35:0]];
  logic [127:0] reference [bit [35:0]];
  logic [127:0] array_store [8192];

  function automatic logic [127:0] initial_beat(logic [32:0] line, logic [2:0] beat);
    return {line, beat, 28'h3c3c3c3, 32'(line * 5 + beat), 32'hfeed0000 ^ 32'(beat)};
  endfunction

  function automatic logic [127:0] backing_beat(logic [32:0] line, logic [2:0] beat);
    if (!backing.exists({line, beat})) begin
      backing[{line, beat}] = initial_beat(line, beat);
    end
    return backing[{line, beat}];
  endfunction

  function automatic logic [127:0] reference_beat(logic [32:0] line, logic [2:0] beat);
    if (!reference.exists({line, beat})) begin
      reference[{line, beat}] = initial_beat(line, beat);
    end
    return reference[{line, beat}];
  endfunction

  function automatic logic [127:0] merge_bytes(logic [127:0] old, logic [127:0] data, logic [15:0] be);
    logic [127:0] result;
    result = old;
    for (int i = 0; i < 16; i++) begin
      if (be[i]) begin
        result[8*i +: 8] = data[8*i +: 8];
      end
    end
    return result;
  endfunction

  // Requests in flight, by port and source
  logic [127:0] expected [4][256];
  bit           wants_data [4][256];
  bit           wants_ack [4][256];
  int           next_source [4] = '{0, 0, 0, 0};
  int           outstanding = 0;
  int           acks [4] = '{0, 0, 0, 0};

  // Send one group of one member against a crossbar credit
  int xbar_credits = 0;

  always @(posedge clk) begin
    if (rst_n && xbar_credit) begin
      xbar_credits++;
    end
  end

  // Take a free source on a port and book the request against the reference
  task automatic book(logic [32:0] line, int port, logic [1:0] op, logic [2:0] beat, logic [127:0] data,
                      logic [15:0] be, output int source);
    source = -1;
    while (source < 0) begin
      for (int tries = 0; tries < 256 && source < 0; tries++) begin
        int candidate;
        candidate = next_source[port];
        next_source[port] = (candidate + 1) % 256;
        if (!wants_ack[port][candidate] && !wants_data[port][candidate]) begin
          source = candidate;
        end
      end
      if (source < 0) begin
        @(negedge clk);
      end
    end
    wants_ack[port][source] = 1;
    outstanding++;
    if (op != MEMBER_WRITE) begin
      wants_data[port][source] = 1;
      expected[port][source] = reference_beat(line, beat);
    end
    if (op != MEMBER_READ) begin
      reference[{line, beat}] = merge_bytes(reference_beat(line, beat), data, be);
    end
  endtask

  // Drive one group of one member for a cycle, from a negative edge
  task automatic drive(logic [32:0] line, int port, logic [1:0] op, logic [2:0] beat, int source,
                       logic [127:0] data, logic [15:0] be);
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
  endtask

  task automatic send(logic [32:0] line, int port, logic [1:0] op, logic [2:0] beat,
                      logic [127:0] data = '0, logic [15:0] be = '0);
    int source;
    book(line, port, op, beat, data, be, source);
    while (xbar_credits == 0) begin
      @(negedge clk);
    end
    @(negedge clk);
    drive(line, port, op, beat, source, data, be);
  endtask

  // Two reads in adjacent cycles
  task automatic send_read_pair(logic [32:0] first_line, int first_port, logic [32:0] second_line,
                                int second_port);
    int first_source;
    int second_source;
    book(first_line, first_port, MEMBER_READ, 3'd0, '0, '0, first_source);
    book(second_line, second_port, MEMBER_READ, 3'd0, '0, '0, second_source);
    while (xbar_credits < 2) begin
      @(negedge clk);
    end
    @(negedge clk);
    drive(first_line, first_port, MEMBER_READ, 3'd0, first_source, '0, '0);
    drive(second_line, second_port, MEMBER_READ, 3'd0, second_source, '0, '0);
  endtask

  task automatic send_read(logic [32:0] line, int port);
    send(line, port, MEMBER_READ, 3'd0);
  endtask

  task automatic send_write(logic [32:0] line, int port);
    send(line, port, MEMBER_WRITE, 3'd0, {$urandom, $urandom, $urandom, $urandom}, 16'hffff);
  endtask

  // Wait until at most some requests are left, within a limit
  task automatic drain(int left = 0, int limit = 2000);
    int start;
    start = cycle;
    while (outstanding > left && cycle < start + limit) begin
      @(negedge clk);
    end
    if (outstanding > left) begin
      error($sformatf("%0d requests still outstanding after %0d cycles", outstanding, limit));
    end
  endtask

  // Data array: credits come back one to three cycles after each command, and write-backs
  // finish in order once the test lets them
  int          credit_due [$];
  int          writeback_due [$];
  logic [32:0] writeback_line [$];
  bit [35:0]   writeback_key [$][$];
  logic [127:0] writeback_data [$][$];
  int          writebacks_pending [bit [32:0]];
  bit          hold_writebacks = 0;
  int          writebacks_released = 0;
  int          array_credits = ARRAY_CREDITS;

  function automatic bit writeback_pending(logic [32:0] line);
    return writebacks_pending.exists(line) && writebacks_pending[line] > 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && array_cmd_valid) begin
      int base;
      if (array_credits == 0) begin
        error("array command without a credit");
      end
      array_credits--;
      credit_due.push_back(cycle + $urandom_range(1, 3));
      base = {array_cmd_set, array_cmd_way, 3'b0};
      case (array_cmd_opcode)
        ARRAY_ACCESS: begin
          for (int p = 0; p < 4; p++) begin
            if (array_cmd_dest_valid[p]) begin
              int s;
              logic [127:0] value;
              s = array_cmd_dest_source[8*p +: 8];
              value = array_store[base + array_cmd_dest_beat[3*p +: 3]];
              if (!wants_data[p][s]) begin
                error($sformatf("read data for port %0d source %0d that wants none", p, s));
              end else if (value !== expected[p][s]) begin
                error($sformatf("port %0d source %0d set %0d way %0d read %h, expected %h", p, s, array_cmd_set,
                                array_cmd_way, value, expected[p][s]));
              end
              wants_data[p][s] = 0;
            end
          end
          if (array_cmd_write) begin
            array_store[base + array_cmd_beat] = merge_bytes(array_store[base + array_cmd_beat], array_cmd_data,
                                                             array_cmd_be);
          end
        end
        ARRAY_FILL: begin
          array_store[base + array_cmd_beat] = array_cmd_data;
        end
        ARRAY_EVICT: begin
          bit [35:0]    keys [$];
          logic [127:0] values [$];
          logic [32:0]  line;
          line = {array_cmd_tag, array_cmd_set, array_cmd_set[1:0]};
          for (int b = 0; b < 8; b++) begin
            if (array_cmd_sectors[b / 2]) begin
              keys.push_back({line, 3'(b)});
              values.push_back(array_store[base + b]);
            end
          end
          writeback_line.push_back(line);
          writeback_key.push_back(keys);
          writeback_data.push_back(values);
          writeback_due.push_back(cycle + $urandom_range(2, 8));
          writebacks_pending[line] = writeback_pending(line) ? writebacks_pending[line] + 1 : 1;
          $display("hold test: cycle %0d write-back of line %h sectors %b", cycle, line, array_cmd_sectors);
        end
        default: begin
          error($sformatf("unknown array opcode %0d", array_cmd_opcode));
        end
      endcase
    end
  end

  always @(negedge clk) begin
    array_cmd_credit <= 1'b0;
    array_evict_done <= 1'b0;
    if (rst_n && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      array_cmd_credit <= 1'b1;
      array_credits++;
    end
    if (rst_n && writeback_due.size() > 0 && writeback_due[0] <= cycle
        && (!hold_writebacks || writebacks_released > 0)) begin
      bit [35:0]    keys [$];
      logic [127:0] values [$];
      logic [32:0]  line;
      void'(writeback_due.pop_front());
      line = writeback_line.pop_front();
      keys = writeback_key.pop_front();
      values = writeback_data.pop_front();
      for (int i = 0; i < keys.size(); i++) begin
        backing[keys[i]] = values[i];
      end
      writebacks_pending[line]--;
      if (hold_writebacks) begin
        writebacks_released--;
      end
      array_evict_done <= 1'b1;
    end
  end

  // Next level: a miss for a line whose write-back has not finished would return stale data
  typedef struct {
    int           due;
    logic [3:0]   entry;
    logic [2:0]   beat;
    logic [127:0] data;
  } fill_t;

  fill_t fills [$];
  bit    hold_fills = 0;
  int    held_entry = -1;
  bit    fill_active = 0;
  int    misses [bit [32:0]];

  always @(posedge clk) begin
    if (rst_n && next_miss_valid && next_miss_ready) begin
      if (writeback_pending(next_miss_line)) begin
        error($sformatf("miss for line %h while its write-back is pending", next_miss_line));
      end
      misses[next_miss_line] = misses.exists(next_miss_line) ? misses[next_miss_line] + 1 : 1;
      for (int i = 0; i < 2; i++) begin
        fill_t beat_fill;
        beat_fill.due = cycle + $urandom_range(3, 12);
        beat_fill.entry = next_miss_entry;
        beat_fill.beat = {next_miss_sector, 1'(i)};
        beat_fill.data = backing_beat(next_miss_line, beat_fill.beat);
        fills.push_back(beat_fill);
      end
    end
    if (rst_n && next_fill_valid && next_fill_ready) begin
      fill_active = 0;
    end
  end

  always @(negedge clk) begin
    if (!fill_active) begin
      next_fill_valid <= 1'b0;
      for (int i = 0; i < fills.size() && !hold_fills && !fill_active; i++) begin
        if (fills[i].due <= cycle && fills[i].entry != held_entry) begin
          next_fill_valid <= 1'b1;
          next_fill_entry <= fills[i].entry;
          next_fill_beat <= fills[i].beat;
          next_fill_data <= fills[i].data;
          fills.delete(i);
          fill_active = 1;
        end
      end
    end
  end

  // Acknowledgements: a port's credits can be held back, and the bank must then stop at
  // the credits it has
  bit hold_acks [4] = '{0, 0, 0, 0};
  int ack_credits [4] = '{ACK_CREDITS, ACK_CREDITS, ACK_CREDITS, ACK_CREDITS};
  int ack_returns [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (ack_valid[p]) begin
          int s;
          s = ack_source[8*p +: 8];
          if (ack_credits[p] == 0) begin
            error($sformatf("ack on port %0d without a credit", p));
          end
          ack_credits[p]--;
          ack_returns[p]++;
          if (!wants_ack[p][s]) begin
            error($sformatf("ack on port %0d for source %0d that is not outstanding", p, s));
          end
          wants_ack[p][s] = 0;
          acks[p]++;
          outstanding--;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      ack_credit[p] <= 1'b0;
      if (rst_n && !hold_acks[p] && ack_returns[p] > 0) begin
        ack_returns[p]--;
        ack_credits[p]++;
        ack_credit[p] <= 1'b1;
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      $display("ERROR: watchdog at cycle %0d, %0d requests outstanding", cycle, outstanding);
      $display("BENCH FAIL: hold test watchdog");
      $error("hold test timed out");
      $finish;
    end
  end

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
  end

  initial begin
    int held_acks;

    $display("hold test: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (init_done === 1'b1);
    xbar_credits = INPUT_QUEUE_DEPTH;
    $display("hold test: walk ended at cycle %0d", cycle);

    // Hold each port's ack credits while it sends more reads than it has credits
    for (int p = 0; p < 4; p++) begin
      held_acks = acks[p];
      hold_acks[p] = 1;
      for (int i = 0; i < HELD_READS; i++) begin
        send_read(line_of(i + 1, 6'(20 + p)), p);
      end
      repeat (300) @(negedge clk);
      $display("hold test: port %0d took %0d acks of %0d reads with its credits held", p, acks[p] - held_acks,
               HELD_READS);
      if (acks[p] - held_acks != ACK_CREDITS) begin
        error($sformatf("port %0d took %0d acks with its credits held, expected %0d", p, acks[p] - held_acks,
                        ACK_CREDITS));
      end
      hold_acks[p] = 0;
      drain();
    end

    // Sixteen clean lines in one set, then a hit on the oldest, so that the second is the
    // next victim. A read of that victim right behind the miss that replaces it must miss at
    // once, since a clean line has no write-back to wait for.
    for (int tag = 1; tag <= 16; tag++) begin
      send_read(line_of(tag, CLEAN_SET), 0);
      drain();
    end
    send_read(line_of(1, CLEAN_SET), 0);
    drain();
    repeat (20) @(negedge clk);
    hold_fills = 1;
    send_read_pair(line_of(17, CLEAN_SET), 0, line_of(2, CLEAN_SET), 1);
    repeat (40) @(negedge clk);
    $display("hold test: the read behind the miss that replaced its line sent %0d misses",
             misses[line_of(2, CLEAN_SET)] - 1);
    if (misses[line_of(2, CLEAN_SET)] != 2) begin
      error("the read of the next victim, right behind the miss that replaces it, sent no miss of its own");
    end
    hold_fills = 0;
    drain();
    send_read(line_of(1, CLEAN_SET), 0);
    drain();
    if (misses[line_of(1, CLEAN_SET)] != 1) begin
      error("the line used last was replaced ahead of an older one");
    end

    // Every entry in turn holds a way while only its fill is held, the lower entries taken
    // by misses to another set first. The resident lines are then used, so that the held way
    // is the oldest when the next miss of the set picks a victim.
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      logic [5:0] set;
      set = HELD_SETS[entry];
      for (int tag = 1; tag <= 16; tag++) begin
        send_read(line_of(tag, set), 0);
        drain();
      end
      repeat (20) @(negedge clk);
      hold_fills = 1;
      for (int busy = 0; busy < entry; busy++) begin
        send_read(line_of(100 * (entry + 1) + busy, BUSY_SET), 1);
      end
      send_read(line_of(17, set), 2);
      repeat (30) @(negedge clk);
      held_entry = entry;
      hold_fills = 0;
      drain(1);
      for (int tag = 2; tag <= 16; tag++) begin
        send_read(line_of(tag, set), 3);
      end
      drain(1);
      send_read(line_of(18, set), 3);
      repeat (30) @(negedge clk);
      held_entry = -1;
      drain();

      // Sixteen lines now resident, each fetched once
      for (int tag = 3; tag <= 18; tag++) begin
        send_read(line_of(tag, set), 0);
      end
      drain();
      for (int tag = 3; tag <= 18; tag++) begin
        if (misses[line_of(tag, set)] != 1) begin
          error($sformatf("set %0d line %0d fetched %0d times, so a miss took a held way", set, tag,
                          misses[line_of(tag, set)]));
        end
      end
    end
    $display("hold test: held ways of %0d entries done, %0d errors", MISS_ENTRIES, errors);

    // Sixteen dirty lines in one set, the first the oldest
    for (int tag = 1; tag <= 16; tag++) begin
      send_read(line_of(tag, VICTIM_SET), 0);
      drain();
    end
    for (int tag = 1; tag <= 16; tag++) begin
      send_write(line_of(tag, VICTIM_SET), 1);
      drain();
    end
    repeat (20) @(negedge clk);

    // A miss holds its way while its fill is held. The resident lines are then used, so
    // that the held way is the oldest when the next miss picks a victim.
    hold_fills = 1;
    hold_writebacks = 1;
    send_read(line_of(17, VICTIM_SET), 2);
    repeat (30) @(negedge clk);
    for (int tag = 2; tag <= 16; tag++) begin
      send_read(line_of(tag, VICTIM_SET), 2);
    end
    drain(1);
    for (int tag = 18; tag <= 28; tag++) begin
      send_read(line_of(tag, VICTIM_SET), 2);
      repeat (10) @(negedge clk);
    end
    repeat (50) @(negedge clk);
    $display("hold test: %0d write-backs held, %0d fill beats held", writeback_due.size(), fills.size());
    hold_fills = 0;
    drain();

    // Reads of the evicted lines must wait for their write-backs, released one at a time
    for (int tag = 1; tag <= 12; tag++) begin
      send_read(line_of(tag, VICTIM_SET), 3);
    end
    repeat (100) @(negedge clk);
    $display("hold test: %0d reads of evicted lines waiting", outstanding);
    while (writeback_due.size() > 0 && cycle < TIMEOUT) begin
      writebacks_released = 1;
      repeat (20) @(negedge clk);
    end
    hold_writebacks = 0;
    drain();
    repeat (50) @(negedge clk);

    // Read back every line of the set
    for (int tag = 1; tag <= 28; tag++) begin
      send_read(line_of(tag, VICTIM_SET), 0);
    end
    drain();
    repeat (50) @(negedge clk);

    $display("hold test: acks %0d %0d %0d %0d in %0d cycles, %0d errors", acks[0], acks[1], acks[2], acks[3],
             cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("hold test failed");
    end
    $finish;
  end

endmodule
