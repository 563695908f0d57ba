// Bank partition directed test

`timescale 1ns/1ps

module l2c_bank_test;

  import l2c_pkg::*;

  localparam int GROUPS = 3000;
  localparam int HIT_GROUPS = 2000;
  localparam int TIMEOUT = 60000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         next_miss_ready = 1'b0;
  logic [32:0]  next_miss_line;
  logic [1:0]   next_miss_sector;
  logic [3:0]   next_miss_entry;
  logic         next_fill_valid = 1'b0;
  logic         next_fill_ready;
  logic [3:0]   next_fill_entry = '0;
  logic [2:0]   next_fill_beat = '0;
  logic [127:0] next_fill_data = '0;
  logic [7:0]   scan_out;

  logic [l2c_pkg::FT_NORTH_W-1:0] ft_north_in = '0;
  logic [l2c_pkg::FT_NORTH_W-1:0] ft_north_out;
  logic [l2c_pkg::FT_SOUTH_W-1:0] ft_south_in = '0;
  logic [l2c_pkg::FT_SOUTH_W-1:0] ft_south_out;

  l2c_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .init_done(init_done),
    .xbar_valid(xbar_valid),
    .xbar_line(xbar_line),
    .xbar_member_valid(xbar_member_valid),
    .xbar_member_op(xbar_member_op),
    .xbar_member_source(xbar_member_source),
    .xbar_member_beat(xbar_member_beat),
    .xbar_data(xbar_data),
    .xbar_be(xbar_be),
    .xbar_credit(xbar_credit),
    .ack_valid(ack_valid),
    .ack_source(ack_source),
    .ack_credit(ack_credit),
    .array_cmd_valid(array_cmd_valid),
    .array_cmd_opcode(array_cmd_opcode),
    .array_cmd_set(array_cmd_set),
    .array_cmd_way(array_cmd_way),
    .array_cmd_beat(array_cmd_beat),
    .array_cmd_write(array_cmd_write),
    .array_cmd_data(array_cmd_data),
    .array_cmd_be(array_cmd_be),
    .array_cmd_dest_valid(array_cmd_dest_valid),
    .array_cmd_dest_source(array_cmd_dest_source),
    .array_cmd_dest_beat(array_cmd_dest_beat),
    .array_cmd_tag(array_cmd_tag),
    .array_cmd_sectors(array_cmd_sectors),
    .array_cmd_credit(array_cmd_credit),
    .array_evict_done(array_evict_done),
    .next_miss_valid(next_miss_valid),
    .next_miss_ready(next_miss_ready),
    .next_miss_line(next_miss_line),
    .next_miss_sector(next_miss_sector),
    .next_miss_entry(next_miss_entry),
    .next_fill_valid(next_fill_valid),
    .next_fill_ready(next_fill_ready),
    .next_fill_entry(next_fill_entry),
    .next_fill_beat(next_fill_beat),
    .next_fill_data(next_fill_data),
    .ft_north_in(ft_north_in),
    .ft_north_out(ft_north_out),
    .ft_south_in(ft_south_in),
    .ft_south_out(ft_south_out)
  );

  // Feedthroughs: a new random word every cycle, each output equal to its
  // input in the same cycle
  int ft_checked = 0;

  always @(negedge clk) begin
    if (ft_north_out !== ft_north_in || ft_south_out !== ft_south_in) begin
      $error("feedthrough output differs from its input");
      errors++;
    end
    ft_checked++;
    for (int i = 0; i < l2c_pkg::FT_NORTH_W; i++) ft_north_in[i] = 1'($urandom);
    for (int i = 0; i < l2c_pkg::FT_SOUTH_W; i++) ft_south_in[i] = 1'($urandom);
  end

  always #0.5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int phase = 0;
  bit trace = 0;

  int seed = 1;

  // Seed the draw from +seed=N, so each run of the bench gets its own traffic
  initial begin
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Next level, reference and data array contents
  logic [127:0] backing [bit [35:0]];
  logic [127:0] reference [bit [35:0]];
  logic [127:0] array_store [8192];

  function automatic logic [127:0] initial_beat(logic [32:0] line, logic [2:0] beat);
    return {line, beat, 28'h5a5a5a5, 32'(line * 7 + beat), 32'hc0ffee00 ^ 32'(beat)};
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
  bit           busy [4][256];
  int           outstanding = 0;

  // A source is free again once its ack and any read data have come back
  function automatic void release_source(int p, int s);
    if (!wants_ack[p][s] && !wants_data[p][s]) begin
      busy[p][s] = 0;
    end
  endfunction
  int           sent_groups = 0;
  int           acks = 0;
  int           reads_checked = 0;
  int           probe_source = -1;
  int           probe_sent_cycle = 0;
  int           probe_done_cycle = 0;

  // Draw lines from few sets with more tags than ways, so that lines are evicted and merged
  function automatic logic [32:0] pick_line();
    logic [5:0]  set;
    logic [24:0] tag;
    int          tags;
    tags = (phase == 0) ? 6 : (phase == 1) ? 40 : 24;
    set = 6'($urandom_range(0, (phase == 1) ? 1 : 3));
    tag = 25'($urandom_range(1, tags));
    if (phase == 3 || phase == 4) begin
      set = 6'($urandom_range(8, 9));
      tag = 25'($urandom_range(1, 12));
    end else if (phase == 5) begin
      set = 6'($urandom_range(16, 19));
      tag = 25'($urandom_range(1, 64));
    end else if (phase == 6) begin
      set = 6'd24;
      tag = 25'($urandom_range(1, 2));
    end
    return {tag, set, set[1:0]};
  endfunction

  // Build a group by the coalescer's rules and send it against a credit
  int xbar_credits = 0;

  // Probe groups of one member on port 0
  localparam int PROBE_READ = 0;
  localparam int PROBE_WRITE = 1;
  localparam int PROBE_ATOMIC = 2;

  logic [32:0] probe_line;
  logic [2:0]  probe_beat;
  bit          probe = 0;
  int          probe_kind = PROBE_READ;
  int          probe_last_source = -1;

  task automatic send_group();
    logic [32:0]  line;
    logic [3:0]   valid;
    logic [7:0]   op;
    logic [31:0]  source;
    logic [11:0]  beat;
    logic [127:0] data;
    logic [15:0]  be;
    bit           has_data;
    bit           closed;
    logic [2:0]   write_beat;
    logic [127:0] old;
    line = pick_line();
    valid = '0;
    op = '0;
    source = '0;
    beat = '0;
    data = '0;
    be = '0;
    has_data = 0;
    closed = 0;
    write_beat = (phase == 6) ? 3'($urandom_range(0, 1)) : 3'($urandom_range(0, 7));
    if (probe) begin
      line = probe_line;
      write_beat = probe_beat;
    end
    for (int p = 0; p < 4; p++) begin
      int kind;
      int s;
      if (closed || (probe && p != 0) || (!probe && $urandom_range(0, 99) < 35)) begin
        continue;
      end
      s = -1;
      for (int tries = 0; tries < 8; tries++) begin
        int candidate;
        candidate = $urandom_range(0, 255);
        if (!busy[p][candidate]) begin
          s = candidate;
          break;
        end
      end
      if (s < 0) begin
        continue;
      end
      kind = !probe ? $urandom_range(0, 99) : (probe_kind == PROBE_ATOMIC) ? 95 : (probe_kind == PROBE_WRITE) ? 60 : 0;
      if (kind < 55 && !has_data) begin
        valid[p] = 1'b1;
        op[2*p +: 2] = MEMBER_READ;
        beat[3*p +: 3] = (phase == 2 || phase == 6 || probe) ? write_beat : 3'($urandom_range(0, 7));
      end else if (kind < 92) begin
        logic [127:0] member_data;
        logic [15:0]  member_be;
        valid[p] = 1'b1;
        op[2*p +: 2] = MEMBER_WRITE;
        beat[3*p +: 3] = write_beat;
        member_data = {$urandom, $urandom, $urandom, $urandom};
        member_be = 16'($urandom);
        data = merge_bytes(data, member_data, member_be);
        be = be | member_be;
        has_data = 1;
      end else if (!has_data) begin
        valid[p] = 1'b1;
        op[2*p +: 2] = MEMBER_ATOMIC;
        beat[3*p +: 3] = write_beat;
        data = {$urandom, $urandom, $urandom, $urandom};
        be = 16'($urandom);
        has_data = 1;
        closed = 1;
      end
      if (valid[p]) begin
        source[8*p +: 8] = 8'(s);
      end
    end
    if (valid == '0) begin
      return;
    end
    if (probe) begin
      probe_last_source = source[7:0];
    end

    // Reads and an atomic see the line before the group's write
    for (int p = 0; p < 4; p++) begin
      if (valid[p]) begin
        int s;
        s = source[8*p +: 8];
        busy[p][s] = 1;
        wants_ack[p][s] = 1;
        outstanding++;
        if (op[2*p +: 2] != MEMBER_WRITE) begin
          wants_data[p][s] = 1;
          expected[p][s] = reference_beat(line, beat[3*p +: 3]);
        end
      end
    end
    if (has_data) begin
      old = reference_beat(line, write_beat);
      reference[{line, write_beat}] = merge_bytes(old, data, be);
    end

    if (trace) begin
      $display("%0d group line %h valid %b op %h source %h beat %h be %h data %h", cycle, line, valid, op, source,
               beat, be, data);
    end
    xbar_valid <= 1'b1;
    xbar_line <= line;
    xbar_member_valid <= valid;
    xbar_member_op <= op;
    xbar_member_source <= source;
    xbar_member_beat <= beat;
    xbar_data <= data;
    xbar_be <= be;
    xbar_credits--;
    sent_groups++;
  endtask

  // Data array model. It returns credits and write-back completions some cycles later.
  int          credit_due [$];
  int          evict_due [$];
  bit [35:0]   evict_key [$][$];
  logic [127:0] evict_data [$][$];
  int          array_credits = ARRAY_CREDITS;
  logic [3:0]  evicted_sectors [bit [32:0]];

  always @(posedge clk) begin
    if (rst_n && array_cmd_valid) begin
      int base;
      if (array_credits == 0) begin
        $display("ERROR cycle %0d: array command without a credit", cycle);
        errors++;
      end
      array_credits--;
      credit_due.push_back(cycle + ((phase == 3 || phase == 4) ? 1 : $urandom_range(1, 6)));
      base = {array_cmd_set, array_cmd_way, 3'b0};
      for (int p = 0; p < 4; p++) begin
        if (!array_cmd_dest_valid[p] && (array_cmd_dest_source[8*p +: 8] != 0 || array_cmd_dest_beat[3*p +: 3] != 0)) begin
          $display("ERROR cycle %0d: destination fields of an unused port are not 0", cycle);
          errors++;
        end
      end
      if ((array_cmd_opcode == ARRAY_ACCESS && (array_cmd_tag != 0 || array_cmd_sectors != 0
            || (!array_cmd_write && (array_cmd_data != 0 || array_cmd_be != 0 || array_cmd_beat != 0
                                     || array_cmd_dest_valid == 0))))
          || (array_cmd_opcode == ARRAY_FILL && (array_cmd_be != 16'hffff || array_cmd_write
                                                 || array_cmd_dest_valid != 0 || array_cmd_tag != 0
                                                 || array_cmd_sectors != 0))
          || (array_cmd_opcode == ARRAY_EVICT && (array_cmd_sectors == 0 || array_cmd_write || array_cmd_data != 0
                                                  || array_cmd_be != 0 || array_cmd_beat != 0
                                                  || array_cmd_dest_valid != 0))) begin
        $display("ERROR cycle %0d: command fields that its opcode does not use are not 0", cycle);
        errors++;
      end
      if (trace) begin
        $display("%0d command op %0d set %0d way %0d beat %0d write %b be %h data %h dest %b source %h beats %h tag %h sectors %b",
                 cycle, array_cmd_opcode, array_cmd_set, array_cmd_way, array_cmd_beat, array_cmd_write, array_cmd_be,
                 array_cmd_data, array_cmd_dest_valid, array_cmd_dest_source, array_cmd_dest_beat, array_cmd_tag,
                 array_cmd_sectors);
      end
      case (array_cmd_opcode)
        ARRAY_ACCESS: begin
          for (int p = 0; p < 4; p++) begin
            if (array_cmd_dest_valid[p]) begin
              int s;
              logic [127:0] value;
              s = array_cmd_dest_source[8*p +: 8];
              if (p == 0 && s == probe_source) begin
                probe_done_cycle = cycle;
              end
              value = array_store[base + array_cmd_dest_beat[3*p +: 3]];
              if (!wants_data[p][s]) begin
                $display("ERROR cycle %0d: read data for port %0d source %0d that wants none", cycle, p, s);
                errors++;
              end else if (value !== expected[p][s]) begin
                $display("ERROR cycle %0d: port %0d source %0d set %0d way %0d beat %0d read %h, expected %h",
                         cycle, p, s, array_cmd_set, array_cmd_way, array_cmd_dest_beat[3*p +: 3], value,
                         expected[p][s]);
                errors++;
              end
              wants_data[p][s] = 0;
              release_source(p, s);
              reads_checked++;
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
          evicted_sectors[line] = (evicted_sectors.exists(line) ? evicted_sectors[line] : 4'b0) | array_cmd_sectors;
          for (int b = 0; b < 8; b++) begin
            if (array_cmd_sectors[b / 2]) begin
              keys.push_back({line, 3'(b)});
              values.push_back(array_store[base + b]);
            end
          end
          evict_key.push_back(keys);
          evict_data.push_back(values);
          evict_due.push_back(cycle + $urandom_range(2, 30));
        end
        default: begin
          $display("ERROR cycle %0d: unknown array opcode %0d", cycle, array_cmd_opcode);
          errors++;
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
    if (rst_n && evict_due.size() > 0 && evict_due[0] <= cycle) begin
      bit [35:0]    keys [$];
      logic [127:0] values [$];
      void'(evict_due.pop_front());
      keys = evict_key.pop_front();
      values = evict_data.pop_front();
      for (int i = 0; i < keys.size(); i++) begin
        backing[keys[i]] = values[i];
      end
      array_evict_done <= 1'b1;
    end
  end

  // Next-level model. It returns the beats of its sectors in any order.
  typedef struct {
    int           due;
    logic [32:0]  line;
    logic [3:0]   entry;
    logic [2:0]   beat;
    logic [127:0] data;
  } fill_t;

  fill_t fills [$];
  bit    fill_active = 0;
  int    misses_sent [bit [34:0]];

  function automatic int misses_of(logic [32:0] line, logic [1:0] sector);
    return misses_sent.exists({line, sector}) ? misses_sent[{line, sector}] : 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && next_miss_valid && next_miss_ready) begin
      if (trace) begin
        $display("%0d miss line %h sector %0d entry %0d", cycle, next_miss_line, next_miss_sector, next_miss_entry);
      end
      misses_sent[{next_miss_line, next_miss_sector}] = misses_of(next_miss_line, next_miss_sector) + 1;
      for (int i = 0; i < 2; i++) begin
        fill_t beat_fill;
        beat_fill.due = cycle + ((phase == 5) ? $urandom_range(60, 200) : $urandom_range(3, 40));
        beat_fill.entry = next_miss_entry;
        beat_fill.line = next_miss_line;
        beat_fill.beat = {next_miss_sector, 1'(i)};
        beat_fill.data = backing_beat(next_miss_line, beat_fill.beat);
        fills.push_back(beat_fill);
      end
    end
    if (rst_n && next_fill_valid && next_fill_ready) begin
      if (trace) begin
        $display("%0d fill entry %0d beat %0d data %h", cycle, next_fill_entry, next_fill_beat, next_fill_data);
      end
      fill_active = 0;
    end
  end

  // A directed phase can hold the fills and release one beat in a chosen cycle
  bit          hold_fills = 0;
  bit          fill_request = 0;
  logic [32:0] fill_request_line;
  logic [2:0]  fill_request_beat;

  always @(negedge clk) begin
    next_miss_ready <= ($urandom_range(0, 99) < 70);
    if (fill_request) begin
      fill_request = 0;
      for (int i = 0; i < fills.size(); i++) begin
        if (fills[i].line == fill_request_line && fills[i].beat == fill_request_beat) begin
          next_fill_valid <= 1'b1;
          next_fill_entry <= fills[i].entry;
          next_fill_beat <= fills[i].beat;
          next_fill_data <= fills[i].data;
          fills.delete(i);
          fill_active = 1;
          break;
        end
      end
    end else if (!fill_active) begin
      next_fill_valid <= 1'b0;
      for (int i = 0; i < fills.size(); i++) begin
        if (!hold_fills && fills[i].due <= cycle && $urandom_range(0, 99) < 60) begin
          next_fill_valid <= 1'b1;
          next_fill_entry <= fills[i].entry;
          next_fill_beat <= fills[i].beat;
          next_fill_data <= fills[i].data;
          fills.delete(i);
          fill_active = 1;
          break;
        end
      end
    end
  end

  // Check acknowledgements and return their credits
  int ack_due [4][$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (ack_valid[p]) begin
          int s;
          s = ack_source[8*p +: 8];
          if (trace) begin
            $display("%0d ack port %0d source %0d", cycle, p, s);
          end
          if (!wants_ack[p][s]) begin
            $display("ERROR cycle %0d: ack on port %0d for source %0d that is not outstanding", cycle, p, s);
            errors++;
          end
          wants_ack[p][s] = 0;
          acks++;
          outstanding--;
          ack_due[p].push_back(cycle + ((phase == 3 || phase == 4) ? 1 : $urandom_range(1, 5)));
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (ack_valid[p]) begin
          release_source(p, ack_source[8*p +: 8]);
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      ack_credit[p] <= 1'b0;
      if (rst_n && ack_due[p].size() > 0 && ack_due[p][0] <= cycle) begin
        void'(ack_due[p].pop_front());
        ack_credit[p] <= 1'b1;
      end
    end
  end

  // Crossbar credits and group issue
  bit sending = 1;

  bit probe_request = 0;

  always @(negedge clk) begin
    xbar_valid <= 1'b0;
    if (rst_n && init_done && xbar_credits > 0 && probe_request) begin
      probe = 1;
      send_group();
      probe = 0;
      probe_request = 0;
    end else if (rst_n && init_done && sending && xbar_credits > 0 && (phase >= 3 || $urandom_range(0, 99) < 80)) begin
      send_group();
    end
  end

  task automatic send_probe(logic [32:0] line, logic [2:0] beat, int kind = PROBE_READ);
    probe_line = line;
    probe_beat = beat;
    probe_kind = kind;
    probe_request = 1;
    while (probe_request) begin
      @(posedge clk);
    end
  endtask

  task automatic release_fill(logic [32:0] line, logic [2:0] beat);
    fill_request_line = line;
    fill_request_beat = beat;
    fill_request = 1;
    while (fill_request) begin
      @(posedge clk);
    end
  endtask

  // Fill a set with sixteen resident lines, tag 1 the oldest
  task automatic fill_set(logic [5:0] set, int first_tag);
    for (int tag = first_tag; tag < first_tag + 16; tag++) begin
      for (int beat = 0; beat < 8; beat += 2) begin
        send_probe({25'(tag), set, set[1:0]}, 3'(beat));
      end
      drain();
    end
  endtask

  // A write to the oldest line right behind the miss that evicts it, and two misses back to
  // back whose victims share a tag row
  task automatic victim_race(logic [5:0] set);
    fill_set(set, 1);
    send_probe({25'd17, set, set[1:0]}, 3'd0);
    send_probe({25'd1, set, set[1:0]}, 3'd0, PROBE_WRITE);
    drain();
    send_probe({25'd18, set, set[1:0]}, 3'd2);
    send_probe({25'd19, set, set[1:0]}, 3'd4);
    drain();
    for (int tag = 1; tag <= 19; tag++) begin
      send_probe({25'(tag), set, set[1:0]}, 3'd0);
      send_probe({25'(tag), set, set[1:0]}, 3'(tag % 8));
    end
    drain();
  endtask

  // Send requests to one line in adjacent cycles, in three cases: a write behind a read of
  // its missing beat, two folds into one beat, and a write to a resident sector behind a
  // sector miss
  task automatic adjacent_race(logic [5:0] set);
    logic [32:0] line;
    line = {25'd1, set, set[1:0]};
    hold_fills = 1;
    send_probe(line, 3'd0);
    send_probe(line, 3'd0, PROBE_WRITE);
    repeat (10) @(negedge clk);
    hold_fills = 0;
    drain();
    send_probe(line, 3'd0);
    line = {25'd2, set, set[1:0]};
    hold_fills = 1;
    send_probe(line, 3'd2, PROBE_WRITE);
    send_probe(line, 3'd2, PROBE_WRITE);
    repeat (10) @(negedge clk);
    hold_fills = 0;
    drain();
    send_probe(line, 3'd2);
    line = {25'd3, set, set[1:0]};
    send_probe(line, 3'd0);
    drain();
    send_probe(line, 3'd4);
    send_probe(line, 3'd0, PROBE_WRITE);
    drain();
    send_probe(line, 3'd0);
    drain();
  endtask

  // A write folded into a missing beat next to that beat's fill, in both orders
  task automatic fill_race(logic [32:0] line, bit fill_first);
    hold_fills = 1;
    send_probe(line, 3'd0, PROBE_WRITE);
    repeat (30) @(negedge clk);
    if (fill_first) begin
      release_fill(line, 3'd0);
      send_probe(line, 3'd0, PROBE_WRITE);
    end else begin
      send_probe(line, 3'd0, PROBE_WRITE);
      release_fill(line, 3'd0);
    end
    hold_fills = 0;
    drain();
    send_probe(line, 3'd0);
    drain();
  endtask

  task automatic wait_miss(logic [32:0] line, logic [1:0] sector);
    int start;
    start = cycle;
    while (misses_of(line, sector) == 0 && cycle < start + 200) begin
      @(negedge clk);
    end
    if (misses_of(line, sector) == 0) begin
      $display("ERROR cycle %0d: no miss for line %h sector %0d", cycle, line, sector);
      errors++;
    end
  endtask

  // Sector 0 dirty, then a sector miss on sector 2 and, while its fill is held, a read and a
  // write of sector 0. Both must be performed on the array without fetching sector 0 again.
  task automatic kept_sector_race(logic [5:0] set, int tag, int gap);
    logic [32:0] line;
    int          read_source;
    int          write_source;
    line = {25'(tag), set, set[1:0]};
    send_probe(line, 3'd0, PROBE_WRITE);
    settle();
    hold_fills = 1;
    send_probe(line, 3'd4);
    repeat (gap) @(negedge clk);
    send_probe(line, 3'd0);
    read_source = probe_last_source;
    send_probe(line, 3'd1, PROBE_WRITE);
    write_source = probe_last_source;
    repeat (30) @(negedge clk);
    if (wants_data[0][read_source] || wants_ack[0][write_source]) begin
      $display("ERROR cycle %0d: a request to a kept sector of line %h waited for the sector miss's fill", cycle,
               line);
      errors++;
    end
    if (misses_of(line, 2'd0) != 1) begin
      $display("ERROR cycle %0d: line %h sector 0 fetched %0d times", cycle, line, misses_of(line, 2'd0));
      errors++;
    end
    hold_fills = 0;
    drain();
    send_probe(line, 3'd0);
    send_probe(line, 3'd1);
    drain();
  endtask

  // A read waits on beat 3 of a missing line, and a write to beat 3 arrives around that beat's
  // fill, before it for a negative gap. The read must return the data from before the write.
  task automatic waiter_write_race(logic [5:0] set, int tag, int gap);
    logic [32:0] line;
    line = {25'(tag), set, set[1:0]};
    hold_fills = 1;
    send_probe(line, 3'd3);
    wait_miss(line, 2'd1);
    release_fill(line, 3'd2);
    if (gap < 0) begin
      send_probe(line, 3'd3, PROBE_WRITE);
      repeat (-gap - 1) @(negedge clk);
      release_fill(line, 3'd3);
    end else begin
      release_fill(line, 3'd3);
      repeat (gap) @(negedge clk);
      send_probe(line, 3'd3, PROBE_WRITE);
    end
    hold_fills = 0;
    drain();
    send_probe(line, 3'd3);
    drain();
  endtask

  // A write hit on one way of a set next to the fill of a write miss on another way. Both
  // lines are then evicted, and each must be written back with its sector 0.
  task automatic fill_state_race(logic [5:0] set, int round, int gap);
    logic [32:0] resident;
    logic [32:0] missing;
    resident = {25'(100 + round), set, set[1:0]};
    missing = {25'(200 + round), set, set[1:0]};
    send_probe(resident, 3'd0);
    settle();
    hold_fills = 1;
    send_probe(missing, 3'd0, PROBE_WRITE);
    wait_miss(missing, 2'd0);
    release_fill(missing, 3'd1);
    if (gap < 0) begin
      send_probe(resident, 3'd0, PROBE_WRITE);
      repeat (-gap - 1) @(negedge clk);
      release_fill(missing, 3'd0);
    end else begin
      release_fill(missing, 3'd0);
      repeat (gap) @(negedge clk);
      send_probe(resident, 3'd0, PROBE_WRITE);
    end
    hold_fills = 0;
    drain();

    // Evict the set
    for (int tag = 0; tag < 16; tag++) begin
      send_probe({25'(300 + 16 * round + tag), set, set[1:0]}, 3'd2);
    end
    drain();
    if (!evicted_sectors.exists(resident) || !evicted_sectors[resident][0]
        || !evicted_sectors.exists(missing) || !evicted_sectors[missing][0]) begin
      $display("ERROR cycle %0d: a written line of set %0d was evicted without its sector 0", cycle, set);
      errors++;
    end
    send_probe(resident, 3'd0);
    send_probe(missing, 3'd0);
    drain();
  endtask

  // Atomics to beats that are not in the cache: to an absent line with a read right behind,
  // and to an unrequested and a requested sector of a line whose fill is held, gap cycles
  // after the read that missed
  task automatic atomic_miss(logic [5:0] set, int tag, int gap);
    logic [32:0] line;
    int          atomic_source;
    int          added_source;
    line = {25'(tag), set, set[1:0]};
    send_probe(line, 3'd2, PROBE_ATOMIC);
    send_probe(line, 3'd2);
    drain();
    if (misses_of(line, 2'd1) != 1) begin
      $display("ERROR cycle %0d: atomic miss on line %h sent %0d misses for its sector", cycle, line,
               misses_of(line, 2'd1));
      errors++;
    end

    line = {25'(tag + 1), set, set[1:0]};
    hold_fills = 1;
    send_probe(line, 3'd0);
    repeat (gap) @(negedge clk);
    send_probe(line, 3'd6, PROBE_ATOMIC);
    added_source = probe_last_source;
    send_probe(line, 3'd1, PROBE_ATOMIC);
    atomic_source = probe_last_source;
    send_probe(line, 3'd1);
    repeat (30) @(negedge clk);
    if (!wants_ack[0][atomic_source] || !wants_ack[0][added_source]) begin
      $display("ERROR cycle %0d: an atomic to an unfilled beat of line %h was performed before its fill", cycle,
               line);
      errors++;
    end
    if (misses_of(line, 2'd3) != 1) begin
      $display("ERROR cycle %0d: an atomic to an unrequested sector of line %h sent %0d misses", cycle, line,
               misses_of(line, 2'd3));
      errors++;
    end
    hold_fills = 0;
    drain();
    send_probe(line, 3'd1);
    send_probe(line, 3'd6);
    drain();
  endtask

  task automatic drain();
    while (outstanding > 0 && cycle < TIMEOUT) begin
      @(negedge clk);
    end
  endtask

  // Wait for every miss and fill too, so that no entry is left active
  task automatic settle();
    int quiet;
    drain();
    quiet = 0;
    while (quiet < 20 && cycle < TIMEOUT) begin
      @(negedge clk);
      quiet = (next_miss_valid || fills.size() > 0 || fill_active) ? 0 : quiet + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && xbar_credit) begin
      xbar_credits++;
    end
  end

  // Control outputs are known from the first edge after reset
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? reset_edges : reset_edges + 1;
    if (reset_edges > 0 && $isunknown({init_done, xbar_credit, ack_valid, array_cmd_valid, next_miss_valid,
                                       next_fill_ready, scan_out})) begin
      $display("ERROR cycle %0d: a control output is unknown", cycle);
      errors++;
    end
    if (rst_n && array_cmd_valid === 1'b0 && $isunknown({array_cmd_opcode, array_cmd_set, array_cmd_way,
                                                         array_cmd_data, array_cmd_dest_valid})) begin
      $display("ERROR cycle %0d: idle command fields are unknown", cycle);
      errors++;
    end
    if (rst_n && array_cmd_valid === 1'b1 && $isunknown({array_cmd_opcode, array_cmd_set, array_cmd_way,
        array_cmd_beat, array_cmd_write, array_cmd_data, array_cmd_be, array_cmd_dest_valid,
        array_cmd_dest_source, array_cmd_dest_beat, array_cmd_tag, array_cmd_sectors})) begin
      $display("ERROR cycle %0d: command with unknown fields", cycle);
      errors++;
    end
    if (rst_n && next_miss_valid === 1'b1 && $isunknown({next_miss_line, next_miss_sector, next_miss_entry})) begin
      $display("ERROR cycle %0d: miss with unknown fields", cycle);
      errors++;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      $display("ERROR: watchdog at cycle %0d, %0d requests outstanding", cycle, outstanding);
      $display("BENCH FAIL: bank test watchdog");
      $error("bank test timed out");
      $finish;
    end
  end

  // Run
  initial begin
    int start;
    $display("bank test: reset");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    wait (init_done === 1'b1);
    $display("bank test: walk ended at cycle %0d", cycle);
    xbar_credits = INPUT_QUEUE_DEPTH;
    for (phase = 0; phase < 3; phase++) begin
      start = sent_groups;
      while (sent_groups < start + GROUPS / 3) begin
        @(negedge clk);
        if (cycle > TIMEOUT) begin
          break;
        end
      end
      $display("bank test: phase %0d sent %0d groups, %0d acks, %0d reads checked, %0d errors",
               phase, sent_groups, acks, reads_checked, errors);
    end
    sending = 0;
    drain();

    // Make two sets of lines fully resident, then offer a group in every cycle
    phase = 3;
    for (int tag = 1; tag <= 12; tag++) begin
      for (int set = 8; set <= 9; set++) begin
        for (int beat = 0; beat < 8; beat += 2) begin
          send_probe({25'(tag), 6'(set), 2'(set)}, 3'(beat));
        end
      end
    end
    drain();
    while (fills.size() > 0 || fill_active) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    // Latency of a read hit in an idle bank, from the crossbar pins to the command register
    send_probe({25'd3, 6'd8, 2'd0}, 3'd5);
    probe_source = xbar_member_source[7:0];
    probe_sent_cycle = cycle;
    drain();
    $display("bank test: idle read hit issued its command %0d cycles after the crossbar sent it",
             probe_done_cycle - probe_sent_cycle);
    if (probe_done_cycle - probe_sent_cycle != 5) begin
      $display("ERROR: idle hit latency %0d, expected 5 (input queue, T1 to T4, command register)",
               probe_done_cycle - probe_sent_cycle);
      errors++;
    end

    // Sustained hits
    begin
      int first_cycle;
      int groups_before;
      phase = 4;
      groups_before = sent_groups;
      first_cycle = cycle;
      sending = 1;
      while (sent_groups < groups_before + HIT_GROUPS && cycle < TIMEOUT) begin
        @(negedge clk);
      end
      sending = 0;
      $display("bank test: %0d resident groups offered back to back took %0d cycles", HIT_GROUPS,
               cycle - first_cycle);
      if (cycle - first_cycle > HIT_GROUPS * 11 / 10) begin
        $display("ERROR: resident groups ran below 0.9 per cycle");
        errors++;
      end
    end
    drain();

    // Folds next to fills
    phase = 7;
    for (int tag = 1; tag <= 8; tag++) begin
      fill_race({25'(tag), 6'd40, 2'd0}, tag[0]);
    end
    $display("bank test: fill races done, %0d errors", errors);
    adjacent_race(6'd46);
    adjacent_race(6'd47);
    victim_race(6'd44);
    victim_race(6'd45);
    $display("bank test: victim races done, %0d errors", errors);

    // Miss-handling races
    for (int gap = 0; gap < 6; gap++) begin
      kept_sector_race(6'd48, 1 + gap, gap);
    end
    $display("bank test: kept sector races done, %0d errors", errors);
    for (int gap = -4; gap <= 8; gap++) begin
      waiter_write_race(6'd49, 10 + gap, gap);
    end
    $display("bank test: waiter write races done, %0d errors", errors);
    for (int gap = -3; gap <= 6; gap++) begin
      fill_state_race(6'd50, 3 + gap, gap);
    end
    $display("bank test: fill state races done, %0d errors", errors);
    for (int gap = 0; gap < 6; gap++) begin
      atomic_miss(6'd51, 1 + 2 * gap, gap);
    end
    $display("bank test: atomic misses done, %0d errors", errors);

    // Slow next level over many lines, so that the table and the wait buffer fill; then two
    // lines with writes racing their fills
    for (phase = 5; phase < 7; phase++) begin
      int groups_before;
      groups_before = sent_groups;
      sending = 1;
      while (sent_groups < groups_before + GROUPS / 3 && cycle < TIMEOUT) begin
        @(negedge clk);
      end
      sending = 0;
      drain();
      $display("bank test: phase %0d sent %0d groups, %0d acks, %0d reads checked, %0d errors",
               phase, sent_groups, acks, reads_checked, errors);
    end
    repeat (50) @(negedge clk);
    if (outstanding != 0) begin
      $display("ERROR: %0d requests never acknowledged", outstanding);
      errors++;
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 256; s++) begin
          if (wants_ack[p][s] || wants_data[p][s]) begin
            $display("  port %0d source %0d ack %0d data %0d", p, s, wants_ack[p][s], wants_data[p][s]);
          end
        end
      end
    end
    $display("bank test: %0d groups, %0d acks, %0d reads checked in %0d cycles", sent_groups, acks,
             reads_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bank test failed");
    end
    $finish;
  end

endmodule
