// Karaganda-L2C reference model

package l2c_ref_pkg;

  // Request opcodes
  localparam bit [3:0] OPCODE_READ = 4'd0;
  localparam bit [3:0] OPCODE_WRITE = 4'd1;
  localparam bit [3:0] OPCODE_ATOMIC = 4'd2;

  // Data-array command opcodes
  localparam bit [1:0] COMMAND_ACCESS = 2'd0;
  localparam bit [1:0] COMMAND_FILL = 2'd1;
  localparam bit [1:0] COMMAND_EVICT = 2'd2;

  // Register offsets
  localparam bit [7:0] REGISTER_CTRL = 8'h00;
  localparam bit [7:0] REGISTER_STATUS = 8'h04;
  localparam bit [7:0] REGISTER_REQ_COUNT = 8'h08;
  localparam bit [7:0] REGISTER_GROUP_COUNT = 8'h0C;
  localparam bit [7:0] REGISTER_ACK_COUNT = 8'h10;

  // Limits of the interface
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SOURCES = 256;
  localparam int NET_CREDITS = 64;
  localparam int ARRAY_CREDITS = 12;
  localparam int HIT_LATENCY = 9;

  // Feedthroughs of the partition copies, bit 0 first. A near bank (0 or 2)
  // carries the far bank above it, a far bank (1 or 3) the near bank below it.
  localparam int FT_NORTH_BITS = 238;
  localparam int FT_SOUTH_BITS = 137;

  // Near copy, north-going: the far bank's group and ack credits
  localparam int FT_GROUP_VALID = 0;
  localparam int FT_GROUP_LINE = 1;
  localparam int FT_GROUP_MEMBER_VALID = 34;
  localparam int FT_GROUP_MEMBER_OP = 38;
  localparam int FT_GROUP_MEMBER_SOURCE = 46;
  localparam int FT_GROUP_MEMBER_BEAT = 78;
  localparam int FT_GROUP_DATA = 90;
  localparam int FT_GROUP_BE = 218;
  localparam int FT_GROUP_ACK_CREDIT = 234;
  localparam int FT_GROUP_BITS = 238;

  // Near copy, south-going: the far bank's acks, crossbar credit and walk status
  localparam int FT_ACK_VALID = 0;
  localparam int FT_ACK_SOURCE = 4;
  localparam int FT_ACK_XBAR_CREDIT = 36;
  localparam int FT_ACK_INIT_DONE = 37;
  localparam int FT_ACK_BITS = 38;

  // Far copy, north-going: the near bank's next-level miss and fill ready
  localparam int FT_MISS_VALID = 0;
  localparam int FT_MISS_LINE = 1;
  localparam int FT_MISS_SECTOR = 34;
  localparam int FT_MISS_ENTRY = 36;
  localparam int FT_MISS_FILL_READY = 40;
  localparam int FT_MISS_BITS = 41;

  // Far copy, south-going: the near bank's fill and miss ready
  localparam int FT_FILL_VALID = 0;
  localparam int FT_FILL_ENTRY = 1;
  localparam int FT_FILL_BEAT = 5;
  localparam int FT_FILL_DATA = 8;
  localparam int FT_FILL_MISS_READY = 136;
  localparam int FT_FILL_BITS = 137;

  // Bus kinds, for the field names in reports
  typedef enum {FT_GROUP, FT_ACK, FT_MISS, FT_FILL} ft_kind_t;

  // Stimulus flags
  localparam bit [7:0] FLAG_EXACT = 8'h01;
  localparam bit [7:0] FLAG_LATENCY = 8'h02;

  typedef struct {
    bit [3:0] opcode;
    bit [35:0] beat_address;
    bit [127:0] data;
    bit [15:0] be;
    longint not_before;
    bit after_idle;
    bit [7:0] flags;
  } stimulus_t;

  typedef struct {
    bit active;
    bit [3:0] opcode;
    bit [35:0] beat_address;
    bit [127:0] data;
    bit [15:0] be;
    bit [7:0] flags;
    longint accept_cycle;
    longint command_cycle;
    bit acked;
    bit returned;
    int version;
    int exact_version;
    longint released_cycle;
    longint ack_cycle;
  } request_t;

  // Run state
  string test_name = "smoke";
  string fault = "";
  longint reads_checked = 0;
  longint writebacks_done = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint reset_release_cycle = 0;
  longint open_cycle = -1;
  longint port_open_cycle [PORTS];
  int reset_edges = 0;

  // The block acts on rst_n this many edges late, so its outputs are idle in
  // reset only from the next edge on, and a reset lasts one edge longer
  localparam int RESET_STAGES = 4;
  localparam int RESET_MIN_CYCLES = RESET_STAGES + 1;

  function automatic bit block_in_reset();
    return reset_edges > RESET_STAGES;
  endfunction

  // Random streams, one for each model so that process order at an edge never matters
  localparam int STREAM_TEST = 0;
  localparam int STREAM_ARRAY = 1;
  localparam int STREAM_NEXT = 5;
  longint unsigned stream_state [16];

  // Knobs that the tests set
  int array_delay_max = 3;
  // When above 0, the block samples each array credit exactly this many edges after the
  // array took the command, and array_delay_max is not used
  int array_credit_edges = 0;
  // Above 1, an array performs commands and returns credits only in cycles that are multiples of it
  int array_credit_period = 1;
  int writeback_delay_min = 4;
  int writeback_delay_max = 40;
  int fill_delay_min = 4;
  int fill_delay_max = 40;
  int miss_ready_percent = 80;
  int fill_gap_percent = 10;
  bit hold_fills [BANKS];
  bit line_held [BANKS];
  bit [32:0] held_line [BANKS];

  // Fill releases for held banks: line, beat and the earliest cycle
  typedef struct {
    bit [32:0] line;
    bit [2:0] beat;
    longint at_cycle;
  } release_t;
  release_t fill_releases [BANKS][$];

  // Register accesses
  // Transfer kinds: 0 NONSEQ, 1 SEQ, 2 BUSY and 3 IDLE, the last two with the slave selected
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit [1:0] kind;
    bit unselected;
    int hold;
    bit withdraw;
  } bus_request_t;

  typedef struct {
    bit [31:0] data;
    int waits;
    longint start_cycle;
    longint done_cycle;
  } bus_result_t;

  bus_request_t bus_requests [$];
  bus_result_t bus_results [$];

  // Traffic
  stimulus_t stimulus [PORTS][$];
  request_t requests [PORTS][SOURCES];
  int sender_credits [PORTS];
  longint accepted_count [PORTS] = '{default: 0};
  longint acked_count [PORTS] = '{default: 0};
  longint accepted_since_clear = 0;
  longint acked_since_clear = 0;
  int outstanding = 0;

  // Array and next level activity
  int array_queued [BANKS];
  int writeback_queued [BANKS];
  int next_pending [BANKS];
  int next_entries [BANKS];
  longint access_count [BANKS] = '{default: 0};
  longint fill_count [BANKS] = '{default: 0};
  longint evict_count [BANKS] = '{default: 0};
  longint miss_count [BANKS] = '{default: 0};
  int miss_in_flight [bit [34:0]];
  int miss_total [bit [34:0]];

  // Memory image of the next level and the value of every beat at the last reset
  bit [127:0] next_image [bit [35:0]];
  bit [127:0] next_image_before [bit [35:0]];
  longint next_image_cycle [bit [35:0]];
  bit [127:0] base_image [bit [35:0]];
  longint unsigned image_salt = 64'h5eed_0000_0000_0001;

  // Versions of every beat written since the last reset, in the order they are ordered
  int version_count [bit [35:0]];
  bit [127:0] version_value [bit [51:0]];
  longint version_accept [bit [51:0]];
  longint version_ack [bit [51:0]];
  int version_port [bit [51:0]];

  // Report and stop
  function automatic void fail(string message);
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Random numbers
  function automatic longint unsigned mix(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_streams(int seed);
    for (int stream = 0; stream < 16; stream++)
      stream_state[stream] = mix(64'(seed) * 64'h9e3779b97f4a7c15 + 64'(stream) + 1);
    image_salt = mix(64'(seed) + 64'h1234_5678);
  endfunction

  function automatic longint unsigned draw(int stream);
    stream_state[stream] += 64'h9e3779b97f4a7c15;
    return mix(stream_state[stream]);
  endfunction

  function automatic int pick(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(draw(stream) % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return pick(stream, 0, 99) < percent;
  endfunction

  // Draw in separate statements, because the order of calls within one expression is free
  function automatic bit [127:0] draw_data(int stream);
    bit [63:0] high = draw(stream);
    bit [63:0] low = draw(stream);
    return {high, low};
  endfunction

  // Address fields
  function automatic bit [32:0] line_of(bit [35:0] beat_address);
    return beat_address[35:3];
  endfunction

  function automatic int bank_of_line(bit [32:0] line);
    return int'(line[1:0] ^ line[3:2]);
  endfunction

  function automatic int set_of_line(bit [32:0] line);
    return int'(line[7:2]);
  endfunction

  function automatic bit [32:0] make_line(int bank, int set, longint tag);
    bit [5:0] set_bits = set[5:0];
    bit [1:0] low = bank[1:0] ^ set_bits[1:0];
    return {tag[24:0], set_bits, low};
  endfunction

  function automatic bit [35:0] make_beat(int bank, int set, longint tag, int beat);
    return {make_line(bank, set, tag), beat[2:0]};
  endfunction

  function automatic bit [32:0] line_from_tag(int bank, int set, bit [24:0] tag);
    return make_line(bank, set, longint'(tag));
  endfunction

  function automatic bit [47:0] make_header(bit [3:0] opcode, bit [7:0] source, bit [35:0] beat_address);
    return {opcode, source, beat_address};
  endfunction

  // Reserved opcodes act as reads
  function automatic bit is_write(bit [3:0] opcode);
    return opcode == OPCODE_WRITE;
  endfunction

  function automatic bit is_atomic(bit [3:0] opcode);
    return opcode == OPCODE_ATOMIC;
  endfunction

  function automatic bit returns_data(bit [3:0] opcode);
    return opcode != OPCODE_WRITE;
  endfunction

  // The port that may write a beat in random traffic, so that the writes to every byte stay ordered
  function automatic int owner_of(bit [35:0] beat_address);
    bit [32:0] line = beat_address[35:3];
    return int'((beat_address[1:0] + line[1:0] + line[9:8]) & 2'b11);
  endfunction

  // A beat of the given line that the port owns
  function automatic int owned_beat(int port, bit [32:0] line, int upper);
    for (int beat = 0; beat < 8; beat++)
      if (owner_of({line, beat[2:0]}) == port && beat[2] == upper[0]) return beat;
    return 0;
  endfunction

  // Memory image
  function automatic bit [127:0] initial_value(bit [35:0] beat_address);
    return {mix({28'h0, beat_address} ^ image_salt), mix({28'h0, beat_address} + ~image_salt)};
  endfunction

  function automatic bit [127:0] next_value(bit [35:0] beat_address);
    if (next_image.exists(beat_address)) return next_image[beat_address];
    return initial_value(beat_address);
  endfunction

  // A miss taken at the edge that a write-back lands on still sees the old data
  function automatic bit [127:0] next_value_seen(bit [35:0] beat_address);
    if (next_image_cycle.exists(beat_address) && next_image_cycle[beat_address] == cycle)
      return next_image_before[beat_address];
    return next_value(beat_address);
  endfunction

  function automatic bit [127:0] base_value(bit [35:0] beat_address);
    if (base_image.exists(beat_address)) return base_image[beat_address];
    return initial_value(beat_address);
  endfunction

  function automatic bit [127:0] merge_bytes(bit [127:0] old_value, bit [127:0] new_value, bit [15:0] be);
    bit [127:0] result = old_value;
    for (int index = 0; index < 16; index++)
      if (be[index]) result[index*8 +: 8] = new_value[index*8 +: 8];
    return result;
  endfunction

  function automatic bit [51:0] version_key(bit [35:0] beat_address, int index);
    return {beat_address, index[15:0]};
  endfunction

  function automatic int latest_version(bit [35:0] beat_address);
    if (!version_count.exists(beat_address)) return 0;
    return version_count[beat_address] - 1;
  endfunction

  function automatic bit [127:0] current_value(bit [35:0] beat_address);
    if (!version_count.exists(beat_address)) return base_value(beat_address);
    return version_value[version_key(beat_address, latest_version(beat_address))];
  endfunction

  // Append the value that a write or atomic leaves behind
  function automatic int add_version(bit [35:0] beat_address, bit [127:0] data, bit [15:0] be, int port);
    int index;
    bit [127:0] previous = current_value(beat_address);
    if (!version_count.exists(beat_address)) begin
      version_value[version_key(beat_address, 0)] = previous;
      version_accept[version_key(beat_address, 0)] = -1;
      version_ack[version_key(beat_address, 0)] = -1;
      version_port[version_key(beat_address, 0)] = -1;
      version_count[beat_address] = 1;
    end
    index = version_count[beat_address];
    version_value[version_key(beat_address, index)] = merge_bytes(previous, data, be);
    version_accept[version_key(beat_address, index)] = cycle;
    version_ack[version_key(beat_address, index)] = longint'(64'h7fff_ffff_ffff_ffff);
    version_port[version_key(beat_address, index)] = port;
    version_count[beat_address] = index + 1;
    return index;
  endfunction

  // Forget every request and version, and take the next level as the memory
  function automatic void reset_epoch();
    for (int port = 0; port < PORTS; port++) begin
      for (int source = 0; source < SOURCES; source++) begin
        requests[port][source].active = 0;
        requests[port][source].released_cycle = -1;
      end
      sender_credits[port] = 0;
    end
    outstanding = 0;
    version_count.delete();
    version_value.delete();
    version_accept.delete();
    version_ack.delete();
    version_port.delete();
    miss_in_flight.delete();
    miss_total.delete();
    base_image = next_image;
    accepted_since_clear = 0;
    acked_since_clear = 0;
    open_cycle = -1;
    for (int port = 0; port < PORTS; port++) port_open_cycle[port] = -1;
  endfunction

  function automatic void release_if_done(int port, int source);
    request_t request = requests[port][source];
    if (request.acked && (request.returned || !returns_data(request.opcode))) begin
      requests[port][source].active = 0;
      requests[port][source].released_cycle = cycle;
      outstanding--;
    end
  endfunction

  // A source freed at this edge is reused from the next one, whichever model ran first
  function automatic bit source_free(int port, int source);
    return !requests[port][source].active && requests[port][source].released_cycle < cycle;
  endfunction

  // Network transfer taken by the block
  function automatic void accept(int port, bit [47:0] header, bit [127:0] data, bit [15:0] be, bit [7:0] flags);
    bit [3:0] opcode = header[47:44];
    int source = int'(header[43:36]);
    bit [35:0] beat_address = header[35:0];
    if (requests[port][source].active)
      fail($sformatf("port %0d reused source %0d while it is outstanding", port, source));
    requests[port][source].active = 1;
    requests[port][source].opcode = opcode;
    requests[port][source].beat_address = beat_address;
    requests[port][source].data = data;
    requests[port][source].be = be;
    requests[port][source].flags = flags;
    requests[port][source].accept_cycle = cycle;
    requests[port][source].command_cycle = -1;
    requests[port][source].acked = 0;
    requests[port][source].returned = 0;
    requests[port][source].version = -1;
    requests[port][source].exact_version = latest_version(beat_address);
    if (is_write(opcode) || is_atomic(opcode))
      requests[port][source].version = add_version(beat_address, data, be, port);
    outstanding++;
    accepted_count[port]++;
    accepted_since_clear++;
    last_progress = cycle;
  endfunction

  // Acknowledgement from the block
  function automatic void acknowledge(int port, int source);
    request_t request = requests[port][source];
    if (!request.active)
      fail($sformatf("ack on port %0d for source %0d, which has no outstanding request", port, source));
    if (request.acked)
      fail($sformatf("second ack on port %0d for source %0d", port, source));
    requests[port][source].acked = 1;
    requests[port][source].ack_cycle = cycle;
    if (request.version >= 0)
      version_ack[version_key(request.beat_address, request.version)] = cycle;
    acked_count[port]++;
    acked_since_clear++;
    last_progress = cycle;
    release_if_done(port, source);
  endfunction

  // Access command seen at a data-array port, for each destination
  function automatic void command_issued(int bank, int port, int source, int set, int beat, bit write,
                                        int write_beat, bit [15:0] be, bit [127:0] data);
    request_t request = requests[port][source];
    string who = $sformatf("bank %0d destination port %0d source %0d", bank, port, source);
    if (!request.active) fail({who, " has no outstanding request"});
    if (!returns_data(request.opcode)) fail({who, " is a write"});
    if (request.command_cycle >= 0) fail({who, " is served twice"});
    if (request.acked && request.ack_cycle < cycle) fail({who, " was acknowledged before its array command"});
    if (bank_of_line(line_of(request.beat_address)) != bank)
      fail($sformatf("%s is for bank %0d", who, bank_of_line(line_of(request.beat_address))));
    if (set_of_line(line_of(request.beat_address)) != set)
      fail($sformatf("%s uses set %0d, request set %0d", who, set, set_of_line(line_of(request.beat_address))));
    if (int'(request.beat_address[2:0]) != beat)
      fail($sformatf("%s uses beat %0d, request beat %0d", who, beat, request.beat_address[2:0]));
    if (is_atomic(request.opcode) && request.be != 0 &&
        (!write || write_beat != beat || be != request.be || merge_bytes(0, data, be) != merge_bytes(0, request.data, be)))
      fail($sformatf("%s: atomic performed without its own write (write %0b beat %0d be %04h)", who, write, write_beat, be));
    requests[port][source].command_cycle = cycle;

    // The command register is loaded one edge before the array samples it
    if ((request.flags & FLAG_LATENCY) != 0) begin
      note($sformatf("hit latency %0d cycles on port %0d", cycle - 1 - request.accept_cycle, port));
      if (cycle - 1 - request.accept_cycle > HIT_LATENCY)
        fail($sformatf("read hit on port %0d reached its array command %0d cycles after acceptance, limit %0d",
                       port, cycle - 1 - request.accept_cycle, HIT_LATENCY));
    end
    last_progress = cycle;
  endfunction

  // Read data returned by a data array. A read from the beat's only writer sees exactly
  // the last write before it. Any other read may see any version from the last one that
  // was acknowledged before the read was accepted up to the newest one accepted so far,
  // but never a version after a later write from its own port. Same-cycle groups whose
  // order the specification fixes are checked exactly with FLAG_EXACT.
  function automatic void check_read(int bank, int port, int source, bit [127:0] data);
    request_t request = requests[port][source];
    bit [35:0] beat_address = request.beat_address;
    int count;
    int low = 0;
    int high;
    bit found = 0;
    if (!request.active || request.command_cycle < 0)
      fail($sformatf("bank %0d returned data to port %0d source %0d without a command", bank, port, source));
    if (request.returned)
      fail($sformatf("bank %0d returned data twice to port %0d source %0d", bank, port, source));
    requests[port][source].returned = 1;
    count = version_count.exists(beat_address) ? version_count[beat_address] : 1;
    high = count - 1;
    if (request.version >= 0) high = request.version - 1;
    for (int index = 1; index < count; index++) begin
      bit [51:0] key = version_key(beat_address, index);
      if (version_ack[key] < request.accept_cycle) low = index;
      if (version_port[key] == port && version_accept[key] < request.accept_cycle) low = index;
      if (version_port[key] == port && version_accept[key] > request.accept_cycle && index <= high) high = index - 1;
      if (version_accept[key] >= cycle && index <= high) high = index - 1;
    end
    if ((request.flags & FLAG_EXACT) != 0) begin
      low = request.exact_version;
      high = request.exact_version;
    end
    for (int index = low; index <= high; index++) begin
      bit [127:0] expected = (count == 1 && index == 0) ? base_value(beat_address)
                           : version_value[version_key(beat_address, index)];
      if (expected == data) found = 1;
    end
    if (!found) begin
      bit [127:0] expected = (count == 1) ? base_value(beat_address)
                           : version_value[version_key(beat_address, high < 0 ? 0 : high)];
      fail({$sformatf("read data mismatch: bank %0d port %0d source %0d address %010h accepted at %0d, ",
                      bank, port, source, {beat_address, 4'h0}, request.accept_cycle),
            $sformatf("got %032h, expected %032h (versions %0d to %0d of %0d)", data, expected, low, high, count)});
    end
    reads_checked++;
    last_progress = cycle;
    release_if_done(port, source);
  endfunction

  // Next-level image written back by an evict
  function automatic void write_back(bit [35:0] beat_address, bit [127:0] data);
    next_image_before[beat_address] = next_value(beat_address);
    next_image_cycle[beat_address] = cycle;
    next_image[beat_address] = data;
  endfunction

  // Group rules of the coalescer: the leading port of every head's group, or -1 where it waits.
  // A head marked as waiting, because a group led by a lower port left it out, leads its line
  // ahead of the unmarked ones, and the lower port leads among equals. Only higher ports join a group.
  function automatic void form_groups(input bit [3:0] valid, input bit [3:0] waiting, input bit [32:0] line [PORTS],
                                      input bit [3:0] opcode [PORTS], input bit [2:0] beat [PORTS],
                                      input bit coalesce, output int leader [PORTS]);
    bit [3:0] taken = 0;
    for (int port = 0; port < PORTS; port++) leader[port] = -1;
    for (int first = 0; first < PORTS; first++) begin
      bit has_data;
      bit has_read;
      bit closed;
      bit behind;
      bit [2:0] write_beat;
      if (!valid[first] || taken[first]) continue;
      behind = 0;
      for (int other = 0; other < PORTS; other++)
        if (other != first && valid[other] && line[other] == line[first] &&
            (waiting[other] && !waiting[first] || waiting[other] == waiting[first] && other < first))
          behind = 1;
      if (behind) continue;
      leader[first] = first;
      taken[first] = 1;
      if (!coalesce) continue;
      has_data = is_write(opcode[first]) || is_atomic(opcode[first]);
      has_read = !has_data;
      closed = is_atomic(opcode[first]);
      write_beat = beat[first];
      for (int later = first + 1; later < PORTS; later++) begin
        bit joins;
        if (!valid[later] || line[later] != line[first]) continue;
        taken[later] = 1;
        if (closed) continue;
        if (is_write(opcode[later]))
          joins = !has_data || (!has_read && beat[later] == write_beat);
        else
          joins = !has_data;
        if (!joins) begin
          closed = 1;
          continue;
        end
        leader[later] = first;
        if (is_write(opcode[later]) && !has_data) write_beat = beat[later];
        if (is_write(opcode[later]) || is_atomic(opcode[later])) has_data = 1;
        else has_read = 1;
        if (is_atomic(opcode[later])) closed = 1;
      end
    end
  endfunction

  // Heads that a group led by a lower port to their line left out, which are marked from then on
  function automatic bit [3:0] left_out(input bit [3:0] valid, input bit [32:0] line [PORTS], input int leader [PORTS]);
    bit [3:0] marked = 0;
    for (int port = 0; port < PORTS; port++)
      for (int first = 0; first < port; first++)
        if (valid[port] && leader[port] < 0 && leader[first] == first && line[first] == line[port]) marked[port] = 1;
    return marked;
  endfunction

  // Feedthrough words as the copies carry them. They keep X and Z, so that a
  // comparison before reset sees what the wires see. Bits above a bus's used
  // width are 0, because the top ties those inputs low.
  function automatic logic [FT_NORTH_BITS-1:0] ft_group_word(logic valid, logic [32:0] line,
      logic [3:0] member_valid, logic [7:0] member_op, logic [31:0] member_source, logic [11:0] member_beat,
      logic [127:0] data, logic [15:0] be, logic [3:0] ack_credit);
    logic [FT_NORTH_BITS-1:0] word = '0;
    word[FT_GROUP_VALID] = valid;
    word[FT_GROUP_LINE +: 33] = line;
    word[FT_GROUP_MEMBER_VALID +: 4] = member_valid;
    word[FT_GROUP_MEMBER_OP +: 8] = member_op;
    word[FT_GROUP_MEMBER_SOURCE +: 32] = member_source;
    word[FT_GROUP_MEMBER_BEAT +: 12] = member_beat;
    word[FT_GROUP_DATA +: 128] = data;
    word[FT_GROUP_BE +: 16] = be;
    word[FT_GROUP_ACK_CREDIT +: 4] = ack_credit;
    return word;
  endfunction

  function automatic logic [FT_SOUTH_BITS-1:0] ft_ack_word(logic [3:0] ack_valid, logic [31:0] ack_source,
      logic xbar_credit, logic init_done);
    logic [FT_SOUTH_BITS-1:0] word = '0;
    word[FT_ACK_VALID +: 4] = ack_valid;
    word[FT_ACK_SOURCE +: 32] = ack_source;
    word[FT_ACK_XBAR_CREDIT] = xbar_credit;
    word[FT_ACK_INIT_DONE] = init_done;
    return word;
  endfunction

  function automatic logic [FT_NORTH_BITS-1:0] ft_miss_word(logic miss_valid, logic [32:0] miss_line,
      logic [1:0] miss_sector, logic [3:0] miss_entry, logic fill_ready);
    logic [FT_NORTH_BITS-1:0] word = '0;
    word[FT_MISS_VALID] = miss_valid;
    word[FT_MISS_LINE +: 33] = miss_line;
    word[FT_MISS_SECTOR +: 2] = miss_sector;
    word[FT_MISS_ENTRY +: 4] = miss_entry;
    word[FT_MISS_FILL_READY] = fill_ready;
    return word;
  endfunction

  function automatic logic [FT_SOUTH_BITS-1:0] ft_fill_word(logic fill_valid, logic [3:0] fill_entry,
      logic [2:0] fill_beat, logic [127:0] fill_data, logic miss_ready);
    logic [FT_SOUTH_BITS-1:0] word = '0;
    word[FT_FILL_VALID] = fill_valid;
    word[FT_FILL_ENTRY +: 4] = fill_entry;
    word[FT_FILL_BEAT +: 3] = fill_beat;
    word[FT_FILL_DATA +: 128] = fill_data;
    word[FT_FILL_MISS_READY] = miss_ready;
    return word;
  endfunction

  // Name of a feedthrough bit, such as xbar_line[1]
  function automatic string ft_bit(string name, int index);
    return $sformatf("%s[%0d]", name, index);
  endfunction

  function automatic string ft_field(ft_kind_t kind, int index);
    case (kind)
      FT_GROUP:
        if (index >= FT_GROUP_BITS) return "tied input";
        else if (index >= FT_GROUP_ACK_CREDIT) return ft_bit("ack_credit", index - FT_GROUP_ACK_CREDIT);
        else if (index >= FT_GROUP_BE) return ft_bit("xbar_be", index - FT_GROUP_BE);
        else if (index >= FT_GROUP_DATA) return ft_bit("xbar_data", index - FT_GROUP_DATA);
        else if (index >= FT_GROUP_MEMBER_BEAT) return ft_bit("xbar_member_beat", index - FT_GROUP_MEMBER_BEAT);
        else if (index >= FT_GROUP_MEMBER_SOURCE) return ft_bit("xbar_member_source", index - FT_GROUP_MEMBER_SOURCE);
        else if (index >= FT_GROUP_MEMBER_OP) return ft_bit("xbar_member_op", index - FT_GROUP_MEMBER_OP);
        else if (index >= FT_GROUP_MEMBER_VALID) return ft_bit("xbar_member_valid", index - FT_GROUP_MEMBER_VALID);
        else if (index >= FT_GROUP_LINE) return ft_bit("xbar_line", index - FT_GROUP_LINE);
        else return "xbar_valid";
      FT_ACK:
        if (index >= FT_ACK_BITS) return "tied input";
        else if (index == FT_ACK_INIT_DONE) return "init_done";
        else if (index == FT_ACK_XBAR_CREDIT) return "xbar_credit";
        else if (index >= FT_ACK_SOURCE) return ft_bit("ack_source", index - FT_ACK_SOURCE);
        else return ft_bit("ack_valid", index - FT_ACK_VALID);
      FT_MISS:
        if (index >= FT_MISS_BITS) return "tied input";
        else if (index == FT_MISS_FILL_READY) return "next_fill_ready";
        else if (index >= FT_MISS_ENTRY) return ft_bit("next_miss_entry", index - FT_MISS_ENTRY);
        else if (index >= FT_MISS_SECTOR) return ft_bit("next_miss_sector", index - FT_MISS_SECTOR);
        else if (index >= FT_MISS_LINE) return ft_bit("next_miss_line", index - FT_MISS_LINE);
        else return "next_miss_valid";
      default:
        if (index == FT_FILL_MISS_READY) return "next_miss_ready";
        else if (index >= FT_FILL_DATA) return ft_bit("next_fill_data", index - FT_FILL_DATA);
        else if (index >= FT_FILL_BEAT) return ft_bit("next_fill_beat", index - FT_FILL_BEAT);
        else if (index >= FT_FILL_ENTRY) return ft_bit("next_fill_entry", index - FT_FILL_ENTRY);
        else return "next_fill_valid";
    endcase
  endfunction

endpackage
