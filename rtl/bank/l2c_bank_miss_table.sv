// Miss-status table and merge decision

module l2c_bank_miss_table
  import l2c_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Slot in T2
  input  logic [SET_W-1:0]                 select_set,
  output logic [WAYS-1:0]                  select_held,
  input  logic [LINE_W-1:0]                lookup_line,
  input  logic [PORTS-1:0]                 lookup_members,
  input  logic [2*PORTS-1:0]               lookup_op,
  input  logic [BEAT_W*PORTS-1:0]          lookup_beat,
  input  logic [PORTS-1:0]                 lookup_service_ports,

  // Request in T3
  input  logic                             request_valid,
  input  logic [LINE_W-1:0]                request_line,
  input  logic [SOURCE_W*PORTS-1:0]        member_source,
  input  logic                             tag_hit,
  input  logic [WAY_W-1:0]                 hit_way,
  input  logic [3:0]                       hit_sectors,
  input  logic [PORTS-1:0]                 hit_member,
  input  logic                             hit_data,
  input  logic                             victim_found,
  input  logic [WAY_W-1:0]                 victim_way,
  input  logic                             victim_valid,
  input  logic [TAG_W-1:0]                 victim_tag,
  input  logic [3:0]                       victim_dirty,
  input  logic                             same_line_ahead,
  input  logic                             victim_of_ahead,
  input  logic                             waiting_line,

  // Fill beat in T3
  input  logic                             fill_valid,
  input  logic [ENTRY_W-1:0]               lookup_fill_entry,
  input  logic [BEAT_W-1:0]                lookup_fill_beat,

  // Waiter service in T3
  input  logic                             service_valid,
  input  logic [PORTS-1:0]                 service_ports,
  output logic [PORTS-1:0]                 servable_ports,

  // Decision for T4
  output logic [PORTS-1:0]                 wait_members,
  output logic [PORTS-1:0]                 ack_members,
  output logic [PORTS-1:0]                 read_members,
  output logic                             array_write,
  output logic                             fold,
  output logic                             first_merge,
  output logic [BEAT_W-1:0]                data_beat,
  output logic                             line_miss,
  output logic                             alloc,
  output logic                             evict,
  output logic                             touch,
  output logic [ENTRY_W-1:0]               entry_index,
  output logic [WAY_W-1:0]                 request_way,
  output logic [WAY_W-1:0]                 entry_way,
  output logic [SET_W-1:0]                 entry_set,
  output logic [3:0]                       valid_mask,
  output logic [3:0]                       valid_data,
  output logic [3:0]                       dirty_mask,
  output logic [3:0]                       dirty_data,
  output logic                             fill_merged,
  output logic [PORTS-1:0]                 served,
  output logic [SOURCE_W*PORTS-1:0]        served_source,
  output logic [BEAT_W*PORTS-1:0]          served_beat,
  output logic                             state_event,

  // Next-level misses
  output logic [MISS_ENTRIES*4-1:0]        send_pending,
  output logic [MISS_ENTRIES*LINE_W-1:0]   entry_lines,
  input  logic [MISS_ENTRIES*4-1:0]        send_clear,

  // Write-back completion
  input  logic                             evict_done,
  input  logic [ENTRY_W-1:0]               evict_done_entry
);

  localparam int E = MISS_ENTRIES;

  // Entry state
  logic [E-1:0]          active;
  logic [E-1:0]          victim_pending;
  logic [E-1:0]          fill_started;
  logic [3:0]            present [E];
  logic [7:0]            filled [E];
  logic [7:0]            merged [E];
  logic [3:0]            send [E];
  logic [PORTS-1:0]      waiter_valid [E];
  logic [SOURCE_W-1:0]   waiter_source [E][PORTS];
  logic [BEAT_W-1:0]     waiter_beat [E][PORTS];
  logic [LINE_W-1:0]     line [E];
  logic [WAY_W-1:0]      way [E];
  logic [TAG_W-1:0]      old_tag [E];

  logic [E-1:0]          complete;
  logic [PORTS-1:0]      servable [E];

  // Completion
  always_comb begin
    for (int e = 0; e < E; e++) begin
      logic [7:0] wanted;
      logic [7:0] unfilled;
      for (int b = 0; b < 8; b++) begin
        wanted[b] = present[e][b / 2];
      end
      unfilled = wanted & ~filled[e];
      complete[e] = active[e] & fill_started[e] & ~|unfilled & ~|waiter_valid[e]
                    & ~victim_pending[e] & ~|send[e];
    end
  end

  // T2 line and victim compares
  logic [SET_W-1:0] lookup_set;
  logic [TAG_W-1:0] lookup_tag;
  logic [E-1:0]     lookup_match;
  logic [E-1:0]     lookup_victim;
  logic [E-1:0]     pre_match;
  logic [E-1:0]     pre_victim;

  assign lookup_set = lookup_line[7:2];
  assign lookup_tag = lookup_line[32:8];

  always_comb begin
    for (int e = 0; e < E; e++) begin
      lookup_match[e] = active[e] & (line[e] == lookup_line);
      lookup_victim[e] = victim_pending[e] & (old_tag[e] == lookup_tag) & (line[e][7:2] == lookup_set);
    end
  end

  // Find the held ways in T1. T2 adds the ways taken since.
  always_comb begin
    select_held = '0;
    for (int e = 0; e < E; e++) begin
      if (active[e] && line[e][7:2] == select_set) begin
        select_held[way[e]] = 1'b1;
      end
    end
  end

  // Pick the service entry in T2. T3 serves what that entry then has ready, which may be
  // nothing.
  logic [E-1:0] service_candidates;
  logic [E-1:0] lookup_service_pick;

  always_comb begin
    servable_ports = '0;
    for (int e = 0; e < E; e++) begin
      for (int p = 0; p < PORTS; p++) begin
        servable[e][p] = waiter_valid[e][p] & filled[e][waiter_beat[e][p]];
      end
      servable_ports = servable_ports | servable[e];
      service_candidates[e] = |(servable[e] & lookup_service_ports);
    end
  end

  assign lookup_service_pick = service_candidates & (~service_candidates + 1'b1);

  // Fill beat decode
  logic [E-1:0] fill_select;
  logic [E-1:0] fill_entry_onehot;
  logic [7:0]   fill_beat_onehot;

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      fill_entry_onehot[e] <= lookup_fill_entry == ENTRY_W'(e);
    end
    fill_beat_onehot <= 8'(1) << lookup_fill_beat;
  end

  // T2 member decode
  logic [PORTS-1:0]  lookup_read;
  logic [PORTS-1:0]  lookup_write;
  logic [PORTS-1:0]  lookup_atomic;
  logic [BEAT_W-1:0] lookup_data_beat;
  logic [7:0]        lookup_beat_onehot [PORTS];
  logic [7:0]        lookup_data_onehot;
  logic [PORTS-1:0]  lookup_read_data_beat;
  logic [3:0]        lookup_sectors;

  always_comb begin
    lookup_data_beat = '0;
    lookup_data_onehot = '0;
    lookup_sectors = '0;
    for (int p = 0; p < PORTS; p++) begin
      lookup_write[p] = lookup_members[p] & (lookup_op[2*p +: 2] == MEMBER_WRITE);
      lookup_atomic[p] = lookup_members[p] & (lookup_op[2*p +: 2] == MEMBER_ATOMIC);
      lookup_read[p] = lookup_members[p] & ~lookup_write[p] & ~lookup_atomic[p];
      lookup_beat_onehot[p] = 8'(1) << lookup_beat[BEAT_W*p +: BEAT_W];
      if (lookup_write[p] || lookup_atomic[p]) begin
        lookup_data_beat = lookup_data_beat | lookup_beat[BEAT_W*p +: BEAT_W];
        lookup_data_onehot = lookup_data_onehot | lookup_beat_onehot[p];
      end
      if (lookup_members[p]) begin
        lookup_sectors[lookup_beat[BEAT_W*p + 1 +: 2]] = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      lookup_read_data_beat[p] = lookup_read[p] & (lookup_beat[BEAT_W*p +: BEAT_W] == lookup_data_beat);
    end
  end

  // Answer per entry in T2, with the fill beat now in T3 already counted as written
  logic [PORTS-1:0] lookup_beat_filled [E];
  logic [E-1:0]     lookup_data_filled;
  logic [E-1:0]     lookup_write_blocked;
  logic [E-1:0]     lookup_merged;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      logic [7:0] written;
      written = filled[e] | (fill_select[e] ? fill_beat_onehot : 8'b0);
      lookup_write_blocked[e] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        lookup_beat_filled[e][p] = |(written & lookup_beat_onehot[p]);
        if (waiter_valid[e][p] && waiter_beat[e][p] == lookup_data_beat) begin
          lookup_write_blocked[e] = 1'b1;
        end
      end
      lookup_data_filled[e] = |(written & lookup_data_onehot);
      lookup_merged[e] = |(merged[e] & lookup_data_onehot);
    end
  end

  // Two free entries in T2, so that T3 can step past the one the request ahead takes
  logic [E-1:0] lookup_free;
  logic [E-1:0] lookup_free_first;
  logic [E-1:0] lookup_free_second;

  assign lookup_free = ~active;
  assign lookup_free_first = lookup_free & (~lookup_free + 1'b1);
  assign lookup_free_second = (lookup_free & ~lookup_free_first) & (~(lookup_free & ~lookup_free_first) + 1'b1);

  logic [PORTS-1:0]  member_valid;
  logic [PORTS-1:0]  is_read;
  logic [PORTS-1:0]  is_write;
  logic [PORTS-1:0]  is_atomic;
  logic [BEAT_W-1:0] beat [PORTS];
  logic [PORTS-1:0]  entry_beat_filled [E];
  logic [E-1:0]      entry_data_filled;
  logic [E-1:0]      entry_write_blocked;
  logic [E-1:0]      entry_merged;
  logic [7:0]        data_onehot;
  logic [PORTS-1:0]  read_data_beat;
  logic [3:0]        wanted_sectors;
  logic [E-1:0]      service_pick;
  logic [E-1:0]      free_first_early;
  logic [E-1:0]      free_second_early;
  logic              first_taken_ahead;
  logic [E-1:0]      free_first;

  always_ff @(posedge clk) begin
    pre_match <= lookup_match;
    pre_victim <= lookup_victim;
    member_valid <= lookup_members;
    is_read <= lookup_read;
    is_write <= lookup_write;
    is_atomic <= lookup_atomic;
    data_beat <= lookup_data_beat;
    entry_beat_filled <= lookup_beat_filled;
    entry_data_filled <= lookup_data_filled;
    entry_write_blocked <= lookup_write_blocked;
    entry_merged <= lookup_merged;
    data_onehot <= lookup_data_onehot;
    read_data_beat <= lookup_read_data_beat;
    wanted_sectors <= lookup_sectors;
    service_pick <= lookup_service_pick;
    free_first_early <= lookup_free_first;
    free_second_early <= lookup_free_second;
    for (int p = 0; p < PORTS; p++) begin
      beat[p] <= lookup_beat[BEAT_W*p +: BEAT_W];
    end
  end

  // Correct the match for the allocation by the request ahead
  logic [E-1:0] ahead_alloc;
  logic         ahead_allocated;
  logic         ahead_line_miss;
  logic         ahead_evict;
  logic [E-1:0] match;
  logic         line_match_any;
  logic         merge_allowed;
  logic         victim_match;
  logic         hit_lost;
  logic         resident;

  assign match = (pre_match & active) | (ahead_alloc & {E{same_line_ahead}});
  assign line_match_any = |match;

  // Keep this gate group apart. The partition respin gates it with the matched entry's
  // fill_started bit.
  assign merge_allowed = line_match_any;

  assign victim_match = |(pre_victim & victim_pending) | (ahead_evict & victim_of_ahead);
  assign hit_lost = ahead_line_miss & victim_of_ahead;
  assign resident = tag_hit & ~hit_lost;

  // Resident sectors
  logic [3:0]       seen_present;
  logic [PORTS-1:0] resident_beat_filled;
  logic             resident_data_filled;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      resident_beat_filled[p] = resident & hit_member[p];
    end
    resident_data_filled = resident & hit_data;
  end

  // Joins and fold of the request ahead, which the T2 answers missed
  logic [PORTS-1:0]  ahead_joins;
  logic [BEAT_W-1:0] ahead_beat [PORTS];
  logic              ahead_fold;
  logic [BEAT_W-1:0] ahead_data_beat;
  logic              ahead_join_on_data;
  logic              ahead_fold_on_data;

  always_comb begin
    ahead_join_on_data = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (ahead_joins[p] && ahead_beat[p] == data_beat) begin
        ahead_join_on_data = 1'b1;
      end
    end
  end

  assign ahead_fold_on_data = ahead_fold & (ahead_data_beat == data_beat);

  // Select the matched entry. An entry that the request ahead has just allocated has the
  // resident sectors of this request as its written beats.
  logic [E-1:0]       match_before;
  logic               match_new;
  logic [3:0]         match_present;
  logic [PORTS-1:0]   match_beat_filled;
  logic               match_data_filled;
  logic               match_write_blocked;
  logic               match_merged;
  logic [PORTS-1:0]   match_waiters;
  logic [WAY_W-1:0]   match_way;
  logic [ENTRY_W-1:0] match_index;

  assign match_before = pre_match & active;
  assign match_new = ahead_allocated & same_line_ahead;

  always_comb begin
    match_present = '0;
    match_beat_filled = match_new ? resident_beat_filled : '0;
    match_data_filled = match_new & resident_data_filled;
    match_write_blocked = same_line_ahead & ahead_join_on_data;
    match_merged = same_line_ahead & ahead_fold_on_data;
    match_waiters = '0;
    match_way = '0;
    match_index = '0;
    for (int e = 0; e < E; e++) begin
      if (match_before[e]) begin
        match_beat_filled = match_beat_filled | entry_beat_filled[e];
        match_data_filled = match_data_filled | entry_data_filled[e];
        match_write_blocked = match_write_blocked | entry_write_blocked[e];
        match_merged = match_merged | entry_merged[e];
      end
      if (match[e]) begin
        match_present = match_present | present[e];
        match_waiters = match_waiters | waiter_valid[e];
        match_way = match_way | way[e];
        match_index = match_index | ENTRY_W'(e);
      end
    end
  end

  assign seen_present = match_present | ((resident & ~line_match_any) ? hit_sectors : 4'b0);

  // Free entry
  logic [ENTRY_W-1:0] free_index;

  assign free_first = first_taken_ahead ? free_second_early : free_first_early;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < E; e++) begin
      if (free_first[e]) begin
        free_index = free_index | ENTRY_W'(e);
      end
    end
  end

  // Decide the merge and the hit or allocation side by side, and let the match pick one at
  // the end, because the entry's state comes late. A member that waits holds every later one.
  logic             alloc_possible;
  logic             merge_write_blocked;
  logic             merge_wait_all;
  logic [PORTS-1:0] merge_own_wait;
  logic [PORTS-1:0] merge_wait;
  logic             resident_write_blocked;
  logic             need_fill;
  logic             resident_wait_all;
  logic [PORTS-1:0] resident_own_wait;
  logic [PORTS-1:0] resident_wait;
  logic [PORTS-1:0] beat_filled;
  logic             data_filled;
  logic             wait_all;
  logic [PORTS-1:0] done;
  logic [PORTS-1:0] joins;
  logic [3:0]       new_sectors;

  assign alloc_possible = |free_first & (resident | victim_found);

  assign merge_write_blocked = match_write_blocked | (|read_data_beat & ~match_data_filled);
  assign merge_wait_all = waiting_line | ~merge_allowed;
  assign merge_own_wait = (is_read & ~match_beat_filled & match_waiters) | (is_write & {PORTS{merge_write_blocked}})
                          | is_atomic;

  assign resident_write_blocked = |read_data_beat & ~resident_data_filled;
  assign need_fill = |(member_valid & ~resident_beat_filled);
  assign resident_wait_all = waiting_line | victim_match | (need_fill & ~alloc_possible);
  assign resident_own_wait = (is_write & {PORTS{resident_write_blocked}})
                             | (is_atomic & {PORTS{~resident_data_filled}});

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      merge_wait[p] = member_valid[p] & (merge_wait_all | |(merge_own_wait & PORTS'((2 << p) - 1)));
      resident_wait[p] = member_valid[p] & (resident_wait_all | |(resident_own_wait & PORTS'((2 << p) - 1)));
    end
  end

  assign wait_members = line_match_any ? merge_wait : resident_wait;
  assign wait_all = line_match_any ? merge_wait_all : resident_wait_all;
  assign beat_filled = line_match_any ? match_beat_filled : resident_beat_filled;
  assign data_filled = line_match_any ? match_data_filled : resident_data_filled;

  assign done = member_valid & ~wait_members;
  assign joins = done & is_read & ~beat_filled;
  assign alloc = request_valid & ~line_match_any & ~resident_wait_all & need_fill;
  assign new_sectors = wait_all ? 4'b0 : wanted_sectors & ~seen_present;

  assign ack_members = done & ~joins;
  assign read_members = done & beat_filled & (is_read | is_atomic);
  assign array_write = |(done & (is_write | is_atomic)) & data_filled;
  assign fold = |(done & is_write) & ~data_filled;
  assign first_merge = ~match_merged;
  assign line_miss = alloc & ~resident;
  assign evict = line_miss & victim_valid & |victim_dirty;
  assign touch = request_valid & (|done | alloc);

  // Sector state writes
  logic [3:0] written_sector;

  assign written_sector = (array_write | fold) ? 4'(1 << data_beat[2:1]) : 4'b0;
  assign valid_mask = line_miss ? 4'hf : new_sectors;
  assign valid_data = new_sectors;
  assign dirty_mask = line_miss ? 4'hf : written_sector;
  assign dirty_data = written_sector;

  logic [E-1:0] service_select;

  // Way of the request
  always_comb begin
    if (line_match_any) begin
      request_way = match_way;
    end else if (resident) begin
      request_way = hit_way;
    end else begin
      request_way = victim_way;
    end
  end

  // Entry of a fill or service
  logic [ENTRY_W-1:0] slot_index;
  logic [WAY_W-1:0]   slot_way;
  logic [SET_W-1:0]   slot_set;

  always_comb begin
    slot_index = '0;
    slot_way = '0;
    slot_set = '0;
    fill_merged = 1'b0;
    for (int e = 0; e < E; e++) begin
      if (fill_select[e] || service_select[e]) begin
        slot_index = slot_index | ENTRY_W'(e);
        slot_way = slot_way | way[e];
        slot_set = slot_set | line[e][7:2];
      end
      if (fill_select[e]) begin
        fill_merged = fill_merged | |(merged[e] & fill_beat_onehot);
      end
    end
  end

  assign entry_index = request_valid ? (line_match_any ? match_index : free_index) : slot_index;
  assign entry_way = request_valid ? request_way : slot_way;
  assign entry_set = request_valid ? request_line[7:2] : slot_set;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      fill_select[e] = fill_valid & fill_entry_onehot[e];
    end
  end

  always_comb begin
    served = '0;
    served_source = '0;
    served_beat = '0;
    for (int e = 0; e < E; e++) begin
      service_select[e] = service_valid & service_pick[e];
      if (service_select[e]) begin
        served = served | (servable[e] & service_ports);
        for (int p = 0; p < PORTS; p++) begin
          served_source[SOURCE_W*p +: SOURCE_W] = served_source[SOURCE_W*p +: SOURCE_W] | waiter_source[e][p];
          served_beat[BEAT_W*p +: BEAT_W] = served_beat[BEAT_W*p +: BEAT_W] | waiter_beat[e][p];
        end
      end
    end
  end

  // Decision for the request behind
  always_ff @(posedge clk) begin
    ahead_beat <= beat;
    ahead_data_beat <= data_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_alloc <= '0;
      ahead_allocated <= 1'b0;
      first_taken_ahead <= 1'b0;
      ahead_line_miss <= 1'b0;
      ahead_evict <= 1'b0;
      ahead_joins <= '0;
      ahead_fold <= 1'b0;
    end else begin
      ahead_alloc <= alloc ? free_first : '0;
      ahead_allocated <= alloc;
      first_taken_ahead <= alloc & |(lookup_free_first & free_first);
      ahead_line_miss <= line_miss;
      ahead_evict <= evict;
      ahead_joins <= joins;
      ahead_fold <= fold;
    end
  end

  // Table update
  logic [E-1:0] alloc_entry;
  logic [E-1:0] merge_entry;
  logic [E-1:0] payload_load;
  logic [7:0]   fold_beat;
  logic [7:0]   resident_beats;
  logic [E-1:0] evict_clear;

  always_comb begin
    fold_beat = fold ? data_onehot : 8'b0;
    for (int b = 0; b < 8; b++) begin
      resident_beats[b] = resident & hit_sectors[b / 2];
    end
    for (int e = 0; e < E; e++) begin
      alloc_entry[e] = alloc & free_first[e];
      merge_entry[e] = request_valid & ~wait_all & match[e];
      payload_load[e] = request_valid & (free_first[e] | match[e]);
      evict_clear[e] = evict_done & (evict_done_entry == ENTRY_W'(e));
    end
  end

  // Wake events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_event <= 1'b0;
    end else begin
      state_event <= |(complete & ~merge_entry) | |served | evict_done;
    end
  end

  for (genvar e = 0; e < E; e++) begin : g_entry
    logic gated_clk;

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(payload_load[e]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [LINE_W-1:0]   stored_line;
    logic [WAY_W-1:0]    stored_way;
    logic [TAG_W-1:0]    stored_old_tag;
    logic [SOURCE_W-1:0] stored_source [PORTS];
    logic [BEAT_W-1:0]   stored_beat [PORTS];

    // Load the payload before the decision, to keep the decision off the gate enables. A
    // free entry or waiter slot holds nothing, so a load that is not used does no harm.
    always_ff @(posedge gated_clk) begin
      if (!active[e]) begin
        stored_line <= request_line;
        stored_way <= resident ? hit_way : victim_way;
        stored_old_tag <= victim_tag;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!active[e] || !waiter_valid[e][p]) begin
          stored_source[p] <= member_source[SOURCE_W*p +: SOURCE_W];
          stored_beat[p] <= beat[p];
        end
      end
    end

    assign line[e] = stored_line;
    assign way[e] = stored_way;
    assign old_tag[e] = stored_old_tag;
    assign waiter_source[e] = stored_source;
    assign waiter_beat[e] = stored_beat;

    // Control state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[e] <= 1'b0;
        victim_pending[e] <= 1'b0;
        send[e] <= '0;
        waiter_valid[e] <= '0;
      end else if (alloc_entry[e]) begin
        active[e] <= 1'b1;
        victim_pending[e] <= evict;
        send[e] <= new_sectors;
        waiter_valid[e] <= joins;
      end else begin
        // Keep a complete entry that takes a merge in its last cycle
        active[e] <= active[e] & ~(complete[e] & ~merge_entry[e]);
        victim_pending[e] <= victim_pending[e] & ~evict_clear[e];
        send[e] <= (send[e] | (merge_entry[e] ? new_sectors : 4'b0)) & ~send_clear[4*e +: 4];
        if (merge_entry[e]) begin
          waiter_valid[e] <= waiter_valid[e] | joins;
        end else if (service_select[e]) begin
          waiter_valid[e] <= waiter_valid[e] & ~(servable[e] & service_ports);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_entry[e]) begin
        present[e] <= (resident ? hit_sectors : 4'b0) | new_sectors;
        filled[e] <= resident_beats;
        merged[e] <= fold_beat;
        fill_started[e] <= 1'b0;
      end else if (merge_entry[e]) begin
        present[e] <= present[e] | new_sectors;
        merged[e] <= merged[e] | fold_beat;
      end else if (fill_select[e]) begin
        filled[e] <= filled[e] | fill_beat_onehot;
        fill_started[e] <= 1'b1;
      end
    end

    assign send_pending[4*e +: 4] = send[e] & {4{active[e]}};
    assign entry_lines[LINE_W*e +: LINE_W] = line[e];
  end

endmodule
