// Bank partition

module l2c_bank
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         init_done,

  // Crossbar groups
  input  logic         xbar_valid,
  input  logic [32:0]  xbar_line,
  input  logic [3:0]   xbar_member_valid,
  input  logic [7:0]   xbar_member_op,
  input  logic [31:0]  xbar_member_source,
  input  logic [11:0]  xbar_member_beat,
  input  logic [127:0] xbar_data,
  input  logic [15:0]  xbar_be,
  output logic         xbar_credit,

  // Acknowledgements
  output logic [3:0]   ack_valid,
  output logic [31:0]  ack_source,
  input  logic [3:0]   ack_credit,

  // Data array
  output logic         array_cmd_valid,
  output logic [1:0]   array_cmd_opcode,
  output logic [5:0]   array_cmd_set,
  output logic [3:0]   array_cmd_way,
  output logic [2:0]   array_cmd_beat,
  output logic         array_cmd_write,
  output logic [127:0] array_cmd_data,
  output logic [15:0]  array_cmd_be,
  output logic [3:0]   array_cmd_dest_valid,
  output logic [31:0]  array_cmd_dest_source,
  output logic [11:0]  array_cmd_dest_beat,
  output logic [24:0]  array_cmd_tag,
  output logic [3:0]   array_cmd_sectors,
  input  logic         array_cmd_credit,
  input  logic         array_evict_done,

  // Next level
  output logic         next_miss_valid,
  input  logic         next_miss_ready,
  output logic [32:0]  next_miss_line,
  output logic [1:0]   next_miss_sector,
  output logic [3:0]   next_miss_entry,
  input  logic         next_fill_valid,
  output logic         next_fill_ready,
  input  logic [3:0]   next_fill_entry,
  input  logic [2:0]   next_fill_beat,
  input  logic [127:0] next_fill_data,

  // Feedthroughs, south edge to north edge, for the other bank of the column
  input  logic [FT_NORTH_W-1:0] ft_north_in,
  output logic [FT_NORTH_W-1:0] ft_north_out,
  input  logic [FT_SOUTH_W-1:0] ft_south_in,
  output logic [FT_SOUTH_W-1:0] ft_south_out
);

  // Plain connections: the layout adds their repeaters
  assign ft_north_out = ft_north_in;
  assign ft_south_out = ft_south_in;

  localparam int PAYLOAD_W = 2 * PORTS + SOURCE_W * PORTS + BEAT_W * PORTS + DATA_W + BE_W;
  localparam int GROUP_W = LINE_W + PORTS + PAYLOAD_W;
  localparam int SLOT_W = $clog2(WAIT_SLOTS);

  logic             walk_active;
  logic [SET_W-1:0] walk_set;

  // Set walk
  l2c_bank_walk u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .init_done(init_done)
  );

  // Input queue
  logic               queue_valid;
  logic [GROUP_W-1:0] queue_head;
  logic               queue_pop;

  l2c_bank_input_queue #(
    .WIDTH(GROUP_W)
  ) u_input_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(xbar_valid),
    .push_data({xbar_line, xbar_member_valid, xbar_member_op, xbar_member_source, xbar_member_beat,
                xbar_data, xbar_be}),
    .head_valid(queue_valid),
    .head_data(queue_head),
    .pop(queue_pop),
    .credit(xbar_credit)
  );

  // Every slot takes an array credit in T1, and an ack credit for each port it may
  // acknowledge. This is what lets T4 issue without a stall.
  logic             array_available;
  logic [PORTS-1:0] ack_available;
  logic             slot_taken;
  logic [PORTS-1:0] ports_taken;
  logic             command_unused;
  logic [PORTS-1:0] ack_unused;

  l2c_bank_credit_counter #(
    .CREDITS(ARRAY_CREDITS)
  ) u_array_credits (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(slot_taken),
    .unused_return(command_unused),
    .credit_return(array_cmd_credit),
    .available(array_available)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_ack_credits
    l2c_bank_credit_counter #(
      .CREDITS(ACK_CREDITS)
    ) u_ack_credits (
      .clk(clk),
      .rst_n(rst_n),
      .reserve(ports_taken[p]),
      .unused_return(ack_unused[p]),
      .credit_return(ack_credit[p]),
      .available(ack_available[p])
    );
  end

  // Fill beats from the next level
  logic               fill_head_valid;
  logic [ENTRY_W-1:0] fill_head_entry;
  logic [BEAT_W-1:0]  fill_head_beat;
  logic [DATA_W-1:0]  fill_head_data;
  logic               fill_pop;

  l2c_bank_fill_buffer u_fill_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .open(init_done),
    .draining(array_available),
    .fill_valid(next_fill_valid),
    .fill_ready(next_fill_ready),
    .fill_entry(next_fill_entry),
    .fill_beat(next_fill_beat),
    .fill_data(next_fill_data),
    .head_valid(fill_head_valid),
    .head_entry(fill_head_entry),
    .head_beat(fill_head_beat),
    .head_data(fill_head_data),
    .pop(fill_pop)
  );

  // Stage registers, named by the stage that reads them
  logic                      t2_request;
  logic                      t2_fill;
  logic                      t2_service;
  logic                      t2_replay;
  logic [SLOT_W-1:0]         t2_slot;
  logic [PORTS-1:0]          t2_reserved;
  logic [LINE_W-1:0]         t2_line;
  logic [PORTS-1:0]          t2_members;
  logic [PAYLOAD_W-1:0]      t2_payload;
  logic [ENTRY_W-1:0]        t2_fill_entry;
  logic [BEAT_W-1:0]         t2_fill_beat;

  logic                      t3_request;
  logic                      t3_fill;
  logic                      t3_service;
  logic                      t3_replay;
  logic [SLOT_W-1:0]         t3_slot;
  logic [PORTS-1:0]          t3_reserved;
  logic [LINE_W-1:0]         t3_line;
  logic [PORTS-1:0]          t3_members;
  logic [PAYLOAD_W-1:0]      t3_payload;
  logic [ENTRY_W-1:0]        t3_fill_entry;
  logic [BEAT_W-1:0]         t3_fill_beat;
  logic                      t3_tag_hit;
  logic [WAYS-1:0]           t3_hit_ways;
  logic [WAY_W-1:0]          t3_hit_way;
  logic [3:0]                t3_hit_sectors;
  logic [PORTS-1:0]          t3_hit_member;
  logic                      t3_hit_data;
  logic                      t3_victim_found;
  logic [WAYS-1:0]           t3_victim_ways;
  logic [WAY_W-1:0]          t3_victim_way;
  logic                      t3_victim_valid;
  logic [TAG_W-1:0]          t3_victim_tag;
  logic [3:0]                t3_victim_dirty;
  logic [8*(TAG_W+1)-1:0]    t3_tag_half;
  logic [4*WAYS-1:0]         t3_ages;
  logic                      t3_same_line_ahead;
  logic                      t3_victim_of_ahead;

  logic                      t4_request;
  logic                      t4_fill;
  logic                      t4_service;
  logic [PORTS-1:0]          t4_reserved;
  logic [SET_W-1:0]          t4_set;
  logic [TAG_W-1:0]          t4_tag;
  logic [ENTRY_W-1:0]        t4_entry;
  logic [WAY_W-1:0]          t4_way;
  logic [WAYS-1:0]           t4_ways;
  logic [7:0]                t4_half_ways;
  logic [PORTS-1:0]          t4_ack_members;
  logic [PORTS-1:0]          t4_read_members;
  logic                      t4_array_write;
  logic                      t4_fold;
  logic                      t4_first_merge;
  logic [BEAT_W-1:0]         t4_data_beat;
  logic                      t4_line_miss;
  logic                      t4_alloc;
  logic                      t4_evict;
  logic                      t4_touch;
  logic [3:0]                t4_valid_mask;
  logic [3:0]                t4_valid_data;
  logic [3:0]                t4_dirty_mask;
  logic [3:0]                t4_dirty_data;
  logic                      t4_fill_merged;
  logic [BEAT_W-1:0]         t4_fill_beat;
  logic [PORTS-1:0]          t4_served;
  logic [SOURCE_W*PORTS-1:0] t4_source;
  logic [BEAT_W*PORTS-1:0]   t4_beat;
  logic [DATA_W-1:0]         t4_data;
  logic [BE_W-1:0]           t4_be;
  logic [TAG_W-1:0]          t4_victim_tag;
  logic [3:0]                t4_victim_dirty;
  logic [8*(TAG_W+1)-1:0]    t4_tag_half;

  // Request fields
  logic [LINE_W-1:0]         queue_line;
  logic [PORTS-1:0]          queue_members;
  logic [PAYLOAD_W-1:0]      queue_payload;
  logic [2*PORTS-1:0]        t2_op;
  logic [BEAT_W*PORTS-1:0]   t2_beat;
  logic [SOURCE_W*PORTS-1:0] t3_source;
  logic [BEAT_W*PORTS-1:0]   t3_beat;
  logic [DATA_W-1:0]         t3_data;
  logic [BE_W-1:0]           t3_be;

  assign {queue_line, queue_members, queue_payload} = queue_head;
  assign t2_op = t2_payload[PAYLOAD_W-1 -: 2*PORTS];
  assign t2_beat = t2_payload[DATA_W + BE_W +: BEAT_W*PORTS];
  assign {t3_source, t3_beat, t3_data, t3_be} = t3_payload[PAYLOAD_W-2*PORTS-1:0];

  // Wait buffer
  logic                 replay_valid;
  logic [SLOT_W-1:0]    replay_slot;
  logic [LINE_W-1:0]    replay_line;
  logic [PORTS-1:0]     replay_members;
  logic [PAYLOAD_W-1:0] replay_payload;
  logic                 replay_taken;
  logic                 wait_room;
  logic                 waiting_line;
  logic [PORTS-1:0]     wait_members;
  logic                 state_event;

  l2c_bank_wait_buffer #(
    .PAYLOAD_W(PAYLOAD_W)
  ) u_wait_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_line(t2_line),
    .same_line_ahead(t3_same_line_ahead),
    .request_valid(t3_request),
    .request_replay(t3_replay),
    .request_slot(t3_slot),
    .request_line(t3_line),
    .request_members(wait_members),
    .request_payload(t3_payload),
    .waiting_line(waiting_line),
    .state_event(state_event),
    .replay_valid(replay_valid),
    .replay_slot(replay_slot),
    .replay_line(replay_line),
    .replay_members(replay_members),
    .replay_payload(replay_payload),
    .replay_taken(replay_taken),
    .room(wait_room)
  );

  // Register the ready waiters. A stale port costs only an empty service slot.
  logic [PORTS-1:0] servable_ports;
  logic [PORTS-1:0] servable_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      servable_waiting <= '0;
    end else begin
      servable_waiting <= servable_ports;
    end
  end

  // Choose the T1 slot, in this order: fill beat, waiter service, replay, new group
  logic              tag_port_free;
  logic [PORTS-1:0]  service_ready;
  logic              replay_ready;
  logic              queue_ready;
  logic              take_fill;
  logic              take_service;
  logic              take_replay;
  logic              take_queue;
  logic              take_request;
  logic [LINE_W-1:0] t1_line;
  logic [SET_W-1:0]  t1_set;

  assign tag_port_free = ~t4_line_miss;
  assign service_ready = servable_waiting & ack_available;
  assign replay_ready = replay_valid & array_available & tag_port_free & &(~replay_members | ack_available);
  assign queue_ready = queue_valid & array_available & tag_port_free & wait_room & &(~queue_members | ack_available);
  assign take_fill = init_done & fill_head_valid & array_available;
  assign take_service = init_done & ~take_fill & array_available & |service_ready & ~t2_service & ~t3_service;
  assign take_replay = init_done & ~take_fill & ~take_service & replay_ready;
  assign take_queue = init_done & ~take_fill & ~take_service & ~replay_ready & queue_ready;
  assign take_request = take_replay | take_queue;

  assign fill_pop = take_fill;
  assign replay_taken = take_replay;
  assign queue_pop = take_queue;
  assign slot_taken = take_fill | take_service | take_request;
  assign ports_taken = take_service ? service_ready
                       : take_replay ? replay_members
                       : take_queue ? queue_members : '0;
  assign t1_line = replay_ready ? replay_line : queue_line;
  assign t1_set = t1_line[7:2];

  // T1 to T2
  logic t2_load;
  logic t2_gated_clk;

  assign t2_load = take_fill | take_request;

  l2c_clock_gate u_t2_gate (
    .clk(clk),
    .enable(t2_load),
    .scan_en(scan_en),
    .gated_clk(t2_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_request <= 1'b0;
      t2_fill <= 1'b0;
      t2_service <= 1'b0;
      t2_replay <= 1'b0;
      t2_reserved <= '0;
      t2_members <= '0;
    end else begin
      t2_request <= take_request;
      t2_fill <= take_fill;
      t2_service <= take_service;
      t2_replay <= take_replay;
      t2_reserved <= ports_taken;
      t2_members <= take_request ? (take_replay ? replay_members : queue_members) : service_ready;
    end
  end

  always_ff @(posedge t2_gated_clk) begin
    t2_slot <= replay_slot;
    t2_line <= t1_line;
    t2_fill_entry <= fill_head_entry;
    t2_fill_beat <= fill_head_beat;
    if (take_fill) begin
      t2_payload <= {{(PAYLOAD_W - DATA_W - BE_W){1'b0}}, fill_head_data, {BE_W{1'b1}}};
    end else begin
      t2_payload <= take_replay ? replay_payload : queue_payload;
    end
  end

  // State memories
  logic [255:0]      tag_low_read;
  logic [255:0]      tag_high_read;
  logic [63:0]       valid_read;
  logic [63:0]       dirty_read;
  logic [63:0]       age_read;
  logic [63:0]       legal_ages;
  logic              tag_write;
  logic [255:0]      tag_write_half;
  logic [8*(TAG_W+1)-1:0] tag_write_ways;
  logic [4*WAYS-1:0] t4_new_ages;
  logic [63:0]       t4_valid_row_mask;
  logic [63:0]       t4_valid_row_data;
  logic [63:0]       t4_dirty_row_mask;
  logic [63:0]       t4_dirty_row_data;
  logic              t4_valid_write;
  logic              t4_dirty_write;

  // Walk ages
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      legal_ages[4*way +: 4] = 4'(way);
    end
  end

  assign tag_write = t4_line_miss;

  l2c_sram_64x256 u_tag_low (
    .clk(clk),
    .scan_en(scan_en),
    .read(take_request),
    .write(walk_active | (tag_write & ~t4_way[3])),
    .address(walk_active ? walk_set : tag_write ? t4_set : t1_set),
    .write_data(walk_active ? 256'b0 : tag_write_half),
    .read_data(tag_low_read)
  );

  l2c_sram_64x256 u_tag_high (
    .clk(clk),
    .scan_en(scan_en),
    .read(take_request),
    .write(walk_active | (tag_write & t4_way[3])),
    .address(walk_active ? walk_set : tag_write ? t4_set : t1_set),
    .write_data(walk_active ? 256'b0 : tag_write_half),
    .read_data(tag_high_read)
  );

  l2c_regfile_64x64 u_sector_valid (
    .clk(clk),
    .scan_en(scan_en),
    .read(take_request),
    .read_address(t1_set),
    .read_data(valid_read),
    .write(walk_active | t4_valid_write),
    .write_address(walk_active ? walk_set : t4_set),
    .write_data(walk_active ? 64'b0 : t4_valid_row_data),
    .write_mask(walk_active ? {64{1'b1}} : t4_valid_row_mask)
  );

  l2c_regfile_64x64 u_sector_dirty (
    .clk(clk),
    .scan_en(scan_en),
    .read(take_request),
    .read_address(t1_set),
    .read_data(dirty_read),
    .write(walk_active | t4_dirty_write),
    .write_address(walk_active ? walk_set : t4_set),
    .write_data(walk_active ? 64'b0 : t4_dirty_row_data),
    .write_mask(walk_active ? {64{1'b1}} : t4_dirty_row_mask)
  );

  l2c_regfile_64x64 u_ages (
    .clk(clk),
    .scan_en(scan_en),
    .read(take_request),
    .read_address(t1_set),
    .read_data(age_read),
    .write(walk_active | t4_touch),
    .write_address(walk_active ? walk_set : t4_set),
    .write_data(walk_active ? legal_ages : t4_new_ages),
    .write_mask({64{1'b1}})
  );

  // Keep the last state write. A register file returns the old row when a write lands on the
  // edge of the read.
  logic              t5_valid_write;
  logic              t5_dirty_write;
  logic              t5_age_write;
  logic [WAYS-1:0]   t5_ways;
  logic [3:0]        t5_valid_mask;
  logic [3:0]        t5_valid_data;
  logic [3:0]        t5_dirty_mask;
  logic [3:0]        t5_dirty_data;
  logic [4*WAYS-1:0] t5_ages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_valid_write <= 1'b0;
      t5_dirty_write <= 1'b0;
      t5_age_write <= 1'b0;
    end else begin
      t5_valid_write <= t4_valid_write;
      t5_dirty_write <= t4_dirty_write;
      t5_age_write <= t4_touch;
    end
  end

  always_ff @(posedge clk) begin
    t5_ways <= t4_ways;
    t5_valid_mask <= t4_valid_mask;
    t5_valid_data <= t4_valid_data;
    t5_dirty_mask <= t4_dirty_mask;
    t5_dirty_data <= t4_dirty_data;
    t5_ages <= t4_new_ages;
  end

  // T2 row forwarding
  logic [SET_W-1:0]  t2_set;
  logic [TAG_W-1:0]  t2_tag;
  logic              t4_same_set;
  logic              t5_same_set;
  logic              t3_ahead_same_set;
  logic [WAYS-1:0]   select_held;
  logic [WAYS-1:0]   held_ways;
  logic [255:0]      tag_low_row;
  logic [255:0]      tag_high_row;
  logic [63:0]       valid_row;
  logic [63:0]       dirty_row;
  logic [4*WAYS-1:0] age_row;

  assign t2_set = t2_line[7:2];
  assign t2_tag = t2_line[32:8];

  // Compare sets one cycle early
  always_ff @(posedge clk) begin
    held_ways <= select_held;
    t4_same_set <= t3_request & (t3_line[7:2] == t1_set);
    t5_same_set <= t4_request & (t4_set == t1_set);
    t3_ahead_same_set <= t3_request & (t3_line[7:2] == t2_set);
  end

  always_comb begin
    tag_low_row = tag_low_read;
    tag_high_row = tag_high_read;
    if (tag_write && t4_same_set) begin
      if (t4_way[3]) begin
        tag_high_row = tag_write_half;
      end else begin
        tag_low_row = tag_write_half;
      end
    end

    valid_row = valid_read;
    dirty_row = dirty_read;
    age_row = age_read;
    if (t5_same_set) begin
      if (t5_valid_write) begin
        for (int w = 0; w < WAYS; w++) begin
          if (t5_ways[w]) begin
            valid_row[4*w +: 4] = (valid_row[4*w +: 4] & ~t5_valid_mask) | (t5_valid_data & t5_valid_mask);
          end
        end
      end
      if (t5_dirty_write) begin
        for (int w = 0; w < WAYS; w++) begin
          if (t5_ways[w]) begin
            dirty_row[4*w +: 4] = (dirty_row[4*w +: 4] & ~t5_dirty_mask) | (t5_dirty_data & t5_dirty_mask);
          end
        end
      end
      if (t5_age_write) begin
        age_row = t5_ages;
      end
    end
    if (t4_same_set) begin
      if (t4_valid_write) begin
        for (int w = 0; w < WAYS; w++) begin
          if (t4_ways[w]) begin
            valid_row[4*w +: 4] = (valid_row[4*w +: 4] & ~t4_valid_mask) | (t4_valid_data & t4_valid_mask);
          end
        end
      end
      if (t4_dirty_write) begin
        for (int w = 0; w < WAYS; w++) begin
          if (t4_ways[w]) begin
            dirty_row[4*w +: 4] = (dirty_row[4*w +: 4] & ~t4_dirty_mask) | (t4_dirty_data & t4_dirty_mask);
          end
        end
      end
      if (t4_touch) begin
        age_row = t4_new_ages;
      end
    end
  end

  // Tag compare
  logic [WAYS-1:0]  way_valid;
  logic [TAG_W-1:0] way_tag [WAYS];
  logic [WAYS-1:0]  hit_ways;
  logic [WAY_W-1:0] hit_way;
  logic [3:0]       hit_sectors;

  always_comb begin
    hit_way = '0;
    hit_sectors = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (w < 8) begin
        way_tag[w] = tag_low_row[32*w +: TAG_W];
        way_valid[w] = tag_low_row[32*w + TAG_W];
      end else begin
        way_tag[w] = tag_high_row[32*(w-8) +: TAG_W];
        way_valid[w] = tag_high_row[32*(w-8) + TAG_W];
      end
      hit_ways[w] = way_valid[w] & (way_tag[w] == t2_tag);
      if (hit_ways[w]) begin
        hit_way = hit_way | WAY_W'(w);
        hit_sectors = hit_sectors | valid_row[4*w +: 4];
      end
    end
  end

  // Leave out the ways that entries hold and the ways the two requests ahead may take
  logic [WAYS-1:0]  ahead_ways;
  logic             victim_found;
  logic [WAYS-1:0]  victim_ways;
  logic [WAY_W-1:0] victim_way;
  logic             victim_valid;
  logic [TAG_W-1:0] victim_tag;
  logic [3:0]       victim_dirty;

  logic [WAYS-1:0]  taken_ways;

  assign ahead_ways = (t3_request && t3_line[7:2] == t2_set) ? (t3_victim_ways | t3_hit_ways) : '0;
  assign taken_ways = (t4_alloc && t4_same_set) ? t4_ways : '0;

  l2c_bank_victim_select u_victim_select (
    .ages(age_row),
    .allowed(~(held_ways | taken_ways | ahead_ways)),
    .found(victim_found),
    .victim(victim_ways)
  );

  always_comb begin
    victim_way = '0;
    victim_valid = 1'b0;
    victim_tag = '0;
    victim_dirty = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_ways[w]) begin
        victim_way = victim_way | WAY_W'(w);
        victim_valid = victim_valid | way_valid[w];
        victim_tag = victim_tag | way_tag[w];
        victim_dirty = victim_dirty | (dirty_row[4*w +: 4] & valid_row[4*w +: 4]);
      end
    end
  end

  // Compare with the request ahead
  logic same_line_ahead;
  logic victim_of_ahead;

  assign same_line_ahead = t3_request & (t3_line == t2_line);
  assign victim_of_ahead = t3_request & t3_victim_valid & (t3_line[7:2] == t2_set) & (t3_victim_tag == t2_tag);

  // Resident sector of each member and of the data beat
  logic [PORTS-1:0] hit_member;
  logic             hit_data;

  always_comb begin
    hit_data = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      hit_member[p] = hit_sectors[t2_beat[BEAT_W*p + 1 +: 2]];
      if (t2_members[p] && (t2_op[2*p +: 2] == MEMBER_WRITE || t2_op[2*p +: 2] == MEMBER_ATOMIC)) begin
        hit_data = hit_data | hit_member[p];
      end
    end
  end

  // Victim half row
  logic [8*(TAG_W+1)-1:0] victim_half;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      victim_half[(TAG_W+1)*w +: TAG_W+1] = victim_way[3] ? {way_valid[8 + w], way_tag[8 + w]}
                                                          : {way_valid[w], way_tag[w]};
    end
  end

  // T2 to T3
  logic t3_gated_clk;

  l2c_clock_gate u_t3_gate (
    .clk(clk),
    .enable(t2_request | t2_fill),
    .scan_en(scan_en),
    .gated_clk(t3_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_request <= 1'b0;
      t3_fill <= 1'b0;
      t3_service <= 1'b0;
      t3_replay <= 1'b0;
      t3_reserved <= '0;
      t3_members <= '0;
    end else begin
      t3_request <= t2_request;
      t3_fill <= t2_fill;
      t3_service <= t2_service;
      t3_replay <= t2_replay;
      t3_reserved <= t2_reserved;
      t3_members <= t2_members;
    end
  end

  always_ff @(posedge t3_gated_clk) begin
    t3_slot <= t2_slot;
    t3_line <= t2_line;
    t3_payload <= t2_payload;
    t3_fill_entry <= t2_fill_entry;
    t3_fill_beat <= t2_fill_beat;
    t3_tag_hit <= |hit_ways;
    t3_hit_ways <= hit_ways;
    t3_hit_way <= hit_way;
    t3_hit_sectors <= hit_sectors;
    t3_hit_member <= hit_member;
    t3_hit_data <= hit_data;
    t3_victim_found <= victim_found;
    t3_victim_ways <= victim_ways;
    t3_victim_way <= victim_way;
    t3_victim_valid <= victim_valid;
    t3_victim_tag <= victim_tag;
    t3_victim_dirty <= victim_dirty;
    t3_tag_half <= victim_half;
    t3_ages <= age_row;
    t3_same_line_ahead <= same_line_ahead;
    t3_victim_of_ahead <= victim_of_ahead;
  end

  // T3 compare and merge
  logic [PORTS-1:0]          ack_members;
  logic [PORTS-1:0]          read_members;
  logic                      array_write;
  logic                      fold;
  logic                      first_merge;
  logic [BEAT_W-1:0]         data_beat;
  logic                      line_miss;
  logic                      alloc;
  logic                      evict;
  logic                      touch;
  logic [ENTRY_W-1:0]        entry_index;
  logic [WAY_W-1:0]          request_way;
  logic [WAY_W-1:0]          entry_way;
  logic [SET_W-1:0]          entry_set;
  logic [3:0]                valid_mask;
  logic [3:0]                valid_data;
  logic [3:0]                dirty_mask;
  logic [3:0]                dirty_data;
  logic                      fill_merged;
  logic [PORTS-1:0]          served;
  logic [SOURCE_W*PORTS-1:0] served_source;
  logic [BEAT_W*PORTS-1:0]   served_beat;
  logic [MISS_ENTRIES*4-1:0] send_pending;
  logic [MISS_ENTRIES*4-1:0] send_clear;
  logic [MISS_ENTRIES*LINE_W-1:0] entry_lines;
  logic                      evict_done_valid;
  logic [ENTRY_W-1:0]        evict_done_entry;

  l2c_bank_miss_table u_miss_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .select_set(t1_set),
    .select_held(select_held),
    .lookup_line(t2_line),
    .lookup_members(t2_request ? t2_members : '0),
    .lookup_op(t2_op),
    .lookup_beat(t2_beat),
    .lookup_service_ports(t2_members),
    .request_valid(t3_request),
    .request_line(t3_line),
    .member_source(t3_source),
    .tag_hit(t3_tag_hit),
    .hit_way(t3_hit_way),
    .hit_sectors(t3_hit_sectors),
    .hit_member(t3_hit_member),
    .hit_data(t3_hit_data),
    .victim_found(t3_victim_found),
    .victim_way(t3_victim_way),
    .victim_valid(t3_victim_valid),
    .victim_tag(t3_victim_tag),
    .victim_dirty(t3_victim_dirty),
    .same_line_ahead(t3_same_line_ahead),
    .victim_of_ahead(t3_victim_of_ahead),
    .waiting_line(waiting_line & ~t3_replay),
    .fill_valid(t3_fill),
    .lookup_fill_entry(t2_fill_entry),
    .lookup_fill_beat(t2_fill_beat),
    .service_valid(t3_service),
    .service_ports(t3_members),
    .servable_ports(servable_ports),
    .wait_members(wait_members),
    .ack_members(ack_members),
    .read_members(read_members),
    .array_write(array_write),
    .fold(fold),
    .first_merge(first_merge),
    .data_beat(data_beat),
    .line_miss(line_miss),
    .alloc(alloc),
    .evict(evict),
    .touch(touch),
    .entry_index(entry_index),
    .request_way(request_way),
    .entry_way(entry_way),
    .entry_set(entry_set),
    .valid_mask(valid_mask),
    .valid_data(valid_data),
    .dirty_mask(dirty_mask),
    .dirty_data(dirty_data),
    .fill_merged(fill_merged),
    .served(served),
    .served_source(served_source),
    .served_beat(served_beat),
    .state_event(state_event),
    .send_pending(send_pending),
    .entry_lines(entry_lines),
    .send_clear(send_clear),
    .evict_done(evict_done_valid),
    .evict_done_entry(evict_done_entry)
  );

  // Next-level misses
  l2c_bank_miss_queue u_miss_queue (
    .clk(clk),
    .rst_n(rst_n),
    .send_pending(send_pending),
    .entry_lines(entry_lines),
    .send_clear(send_clear),
    .miss_valid(next_miss_valid),
    .miss_ready(next_miss_ready),
    .miss_line(next_miss_line),
    .miss_sector(next_miss_sector),
    .miss_entry(next_miss_entry)
  );

  // Write-backs in evict order
  assign evict_done_valid = array_evict_done;

  l2c_bank_evict_order u_evict_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(t4_request & t4_evict),
    .push_entry(t4_entry),
    .done(array_evict_done),
    .done_entry(evict_done_entry)
  );

  // T3 row forwarding
  logic [8*(TAG_W+1)-1:0] t3_tag_half_now;
  logic [4*WAYS-1:0] t3_ages_now;

  assign t3_tag_half_now = (tag_write && t3_ahead_same_set && t4_way[3] == t3_victim_way[3])
                           ? tag_write_ways : t3_tag_half;
  assign t3_ages_now = (t4_touch && t3_ahead_same_set) ? t4_new_ages : t3_ages;

  // Age update
  logic [4*WAYS-1:0] new_ages;

  l2c_bank_age_update u_age_update (
    .ages(t3_ages_now),
    .used_way(request_way),
    .updated(new_ages)
  );

  // Line-buffer read for a fill
  logic [63:0] line_low_read;
  logic [63:0] line_high_read;
  logic [63:0] line_enable_read;
  logic [6:0]  line_read_address;

  // Unused byte-enable bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] unused_enable_bits;
  assign unused_enable_bits = line_enable_read[63:16];
  /* verilator lint_on UNUSEDSIGNAL */

  assign line_read_address = {t3_fill_entry, t3_fill_beat};

  // Decode the way for T4. T2 takes the forwarded rows through these one-hot registers,
  // so the decode and its fan-out stay off the path into the hit decision.
  logic [WAYS-1:0] entry_ways;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      entry_ways[w] = WAY_W'(w) == entry_way;
    end
  end

  // T3 to T4
  logic t4_gated_clk;

  l2c_clock_gate u_t4_gate (
    .clk(clk),
    .enable(t3_request | t3_fill | t3_service),
    .scan_en(scan_en),
    .gated_clk(t4_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_request <= 1'b0;
      t4_fill <= 1'b0;
      t4_service <= 1'b0;
      t4_reserved <= '0;
      t4_line_miss <= 1'b0;
      t4_alloc <= 1'b0;
      t4_evict <= 1'b0;
      t4_touch <= 1'b0;
      t4_valid_mask <= '0;
      t4_dirty_mask <= '0;
      t4_fold <= 1'b0;
      t4_ack_members <= '0;
      t4_read_members <= '0;
      t4_array_write <= 1'b0;
      t4_served <= '0;
    end else begin
      t4_request <= t3_request;
      t4_fill <= t3_fill;
      t4_service <= t3_service;
      t4_reserved <= t3_reserved;
      t4_line_miss <= line_miss;
      t4_alloc <= alloc;
      t4_evict <= evict;
      t4_touch <= touch;
      t4_valid_mask <= t3_request ? valid_mask : '0;
      t4_dirty_mask <= t3_request ? dirty_mask : '0;
      t4_fold <= fold;
      t4_ack_members <= ack_members;
      t4_read_members <= read_members;
      t4_array_write <= array_write;
      t4_served <= served;
    end
  end

  always_ff @(posedge t4_gated_clk) begin
    t4_set <= entry_set;
    t4_tag <= t3_line[32:8];
    t4_entry <= t3_fill ? t3_fill_entry : entry_index;
    t4_way <= entry_way;
    t4_ways <= entry_ways;
    t4_half_ways <= entry_ways[7:0] | entry_ways[15:8];
    t4_first_merge <= first_merge;
    t4_data_beat <= data_beat;
    t4_valid_data <= valid_data;
    t4_dirty_data <= dirty_data;
    t4_fill_merged <= fill_merged;
    t4_fill_beat <= t3_fill_beat;
    t4_source <= t3_service ? served_source : t3_source;
    t4_beat <= t3_service ? served_beat : t3_beat;
    t4_data <= t3_data;
    t4_be <= t3_be;
    t4_victim_tag <= t3_victim_tag;
    t4_victim_dirty <= t3_victim_dirty;
    t4_tag_half <= t3_tag_half_now;
    t4_new_ages <= new_ages;
  end

  // T4 tag row
  always_comb begin
    tag_write_ways = t4_tag_half;
    for (int w = 0; w < 8; w++) begin
      if (t4_half_ways[w]) begin
        tag_write_ways[(TAG_W+1)*w +: TAG_W+1] = {1'b1, t4_tag};
      end
    end
    for (int w = 0; w < 8; w++) begin
      tag_write_half[32*w +: 32] = {6'b0, tag_write_ways[(TAG_W+1)*w +: TAG_W+1]};
    end
  end

  assign t4_valid_write = |t4_valid_mask;
  assign t4_dirty_write = |t4_dirty_mask;
  assign t4_valid_row_mask = 64'(t4_valid_mask) << (4 * t4_way);
  assign t4_valid_row_data = 64'(t4_valid_data) << (4 * t4_way);
  assign t4_dirty_row_mask = 64'(t4_dirty_mask) << (4 * t4_way);
  assign t4_dirty_row_data = 64'(t4_dirty_data) << (4 * t4_way);

  // Line buffer. The first fold into a beat writes its whole byte-enable row, because the row
  // still holds the enables of an earlier entry.
  logic [6:0]  line_write_address;
  logic [63:0] fold_low_mask;
  logic [63:0] fold_high_mask;

  assign line_write_address = {t4_entry, t4_data_beat};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fold_low_mask[8*i +: 8] = {8{t4_be[i]}};
      fold_high_mask[8*i +: 8] = {8{t4_be[8 + i]}};
    end
  end

  l2c_regfile_128x64 u_line_data_low (
    .clk(clk),
    .scan_en(scan_en),
    .read(t3_fill),
    .read_address(line_read_address),
    .read_data(line_low_read),
    .write(t4_fold),
    .write_address(line_write_address),
    .write_data(t4_data[63:0]),
    .write_mask(fold_low_mask)
  );

  l2c_regfile_128x64 u_line_data_high (
    .clk(clk),
    .scan_en(scan_en),
    .read(t3_fill),
    .read_address(line_read_address),
    .read_data(line_high_read),
    .write(t4_fold),
    .write_address(line_write_address),
    .write_data(t4_data[127:64]),
    .write_mask(fold_high_mask)
  );

  l2c_regfile_128x64 u_line_enables (
    .clk(clk),
    .scan_en(scan_en),
    .read(t3_fill),
    .read_address(line_read_address),
    .read_data(line_enable_read),
    .write(t4_fold),
    .write_address(line_write_address),
    .write_data({48'b0, t4_be}),
    .write_mask({48'b0, t4_first_merge ? 16'hffff : t4_be})
  );

  // Keep the last fold. A fold that lands on the edge of a fill's read is missed by that read.
  logic              last_fold;
  logic [6:0]        last_fold_address;
  logic              last_fold_first;
  logic [DATA_W-1:0] last_fold_data;
  logic [BE_W-1:0]   last_fold_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fold <= 1'b0;
    end else begin
      last_fold <= t4_fold;
    end
  end

  always_ff @(posedge clk) begin
    last_fold_address <= line_write_address;
    last_fold_first <= t4_first_merge;
    last_fold_data <= t4_data;
    last_fold_be <= t4_be;
  end

  // Fill merge
  logic              fold_bypass;
  logic [BE_W-1:0]   buffer_be;
  logic [DATA_W-1:0] buffer_data;
  logic [DATA_W-1:0] fill_beat_data;

  assign fold_bypass = last_fold & (last_fold_address == {t4_entry, t4_fill_beat});

  always_comb begin
    buffer_be = line_enable_read[BE_W-1:0];
    buffer_data = {line_high_read, line_low_read};
    if (fold_bypass) begin
      buffer_be = last_fold_first ? last_fold_be : (buffer_be | last_fold_be);
      for (int i = 0; i < BE_W; i++) begin
        if (last_fold_be[i]) begin
          buffer_data[8*i +: 8] = last_fold_data[8*i +: 8];
        end
      end
    end
    for (int i = 0; i < BE_W; i++) begin
      fill_beat_data[8*i +: 8] = (t4_fill_merged && buffer_be[i]) ? buffer_data[8*i +: 8] : t4_data[8*i +: 8];
    end
  end

  // Data-array command
  logic                      command_valid;
  logic [1:0]                command_opcode;
  logic [2:0]                command_beat;
  logic                      command_write;
  logic [DATA_W-1:0]         command_data;
  logic [BE_W-1:0]           command_be;
  logic [PORTS-1:0]          command_dest_valid;
  logic [SOURCE_W*PORTS-1:0] command_dest_source;
  logic [BEAT_W*PORTS-1:0]   command_dest_beat;
  logic [TAG_W-1:0]          command_tag;
  logic [3:0]                command_sectors;
  logic [PORTS-1:0]          ack_next;
  logic [SOURCE_W*PORTS-1:0] ack_source_next;

  always_comb begin
    command_valid = 1'b0;
    command_opcode = '0;
    command_beat = '0;
    command_write = 1'b0;
    command_data = '0;
    command_be = '0;
    command_dest_valid = '0;
    command_dest_source = '0;
    command_dest_beat = '0;
    command_tag = '0;
    command_sectors = '0;
    ack_next = '0;
    ack_source_next = '0;
    if (t4_fill) begin
      command_valid = 1'b1;
      command_opcode = ARRAY_FILL;
      command_beat = t4_fill_beat;
      command_data = fill_beat_data;
      command_be = '1;
    end else if (t4_service) begin
      command_valid = |t4_served;
      command_opcode = ARRAY_ACCESS;
      command_dest_valid = t4_served;
      for (int p = 0; p < PORTS; p++) begin
        if (t4_served[p]) begin
          command_dest_source[SOURCE_W*p +: SOURCE_W] = t4_source[SOURCE_W*p +: SOURCE_W];
          command_dest_beat[BEAT_W*p +: BEAT_W] = t4_beat[BEAT_W*p +: BEAT_W];
        end
      end
      ack_next = t4_served;
      ack_source_next = command_dest_source;
    end else if (t4_request) begin
      if (t4_evict) begin
        command_valid = 1'b1;
        command_opcode = ARRAY_EVICT;
        command_tag = t4_victim_tag;
        command_sectors = t4_victim_dirty;
      end else if (|t4_read_members || t4_array_write) begin
        command_valid = 1'b1;
        command_opcode = ARRAY_ACCESS;
        command_dest_valid = t4_read_members;
        for (int p = 0; p < PORTS; p++) begin
          if (t4_read_members[p]) begin
            command_dest_source[SOURCE_W*p +: SOURCE_W] = t4_source[SOURCE_W*p +: SOURCE_W];
            command_dest_beat[BEAT_W*p +: BEAT_W] = t4_beat[BEAT_W*p +: BEAT_W];
          end
        end
        if (t4_array_write) begin
          command_write = 1'b1;
          command_beat = t4_data_beat;
          command_data = t4_data;
          command_be = t4_be;
        end
      end
      ack_next = t4_ack_members;
      for (int p = 0; p < PORTS; p++) begin
        if (t4_ack_members[p]) begin
          ack_source_next[SOURCE_W*p +: SOURCE_W] = t4_source[SOURCE_W*p +: SOURCE_W];
        end
      end
    end
  end

  assign command_unused = (t4_fill | t4_service | t4_request) & ~command_valid;
  assign ack_unused = t4_reserved & ~ack_next;

  // Output registers. Unused fields load zeros, so only the valids need a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_cmd_valid <= 1'b0;
      ack_valid <= '0;
    end else begin
      array_cmd_valid <= command_valid;
      ack_valid <= ack_next;
    end
  end

  always_ff @(posedge clk) begin
    array_cmd_opcode <= command_opcode;
    array_cmd_set <= command_valid ? t4_set : '0;
    array_cmd_way <= command_valid ? t4_way : '0;
    array_cmd_beat <= command_beat;
    array_cmd_write <= command_write;
    array_cmd_data <= command_data;
    array_cmd_be <= command_be;
    array_cmd_dest_valid <= command_dest_valid;
    array_cmd_dest_source <= command_dest_source;
    array_cmd_dest_beat <= command_dest_beat;
    array_cmd_tag <= command_tag;
    array_cmd_sectors <= command_sectors;
    ack_source <= ack_source_next;
  end

  // Scan chains
  assign scan_out = '0;

  // Scan inputs, connected by the stitch
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
