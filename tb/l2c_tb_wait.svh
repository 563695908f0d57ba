// Waits behind same-line streams

  // A head of the coalescer is sent after at most one group of its line led
  // by each other port. Ahead of those the bank can hold a group in the lane
  // register, one in each input queue entry, one in each of T1 to T4 and a
  // command in the array port register.
  localparam int WAIT_HELD = 1 + l2c_pkg::INPUT_QUEUE_DEPTH + 4 + 1;
  localparam int WAIT_BOUND = WAIT_HELD + PORTS - 1;

  // Access commands of the watched bank, by cycle
  int wait_bank = -1;
  bit wait_write = 0;
  bit [2:0] wait_beat;
  longint wait_commands [$];
  longint wait_write_cycle = -1;

  always @(posedge clk)
    if (wait_bank >= 0 && array_cmd_valid[wait_bank] === 1'b1 && array_cmd_opcode[wait_bank] == COMMAND_ACCESS) begin
      wait_commands.push_back(cycle);
      if (wait_write && array_cmd_write[wait_bank] && array_cmd_beat[wait_bank] == wait_beat && wait_write_cycle < 0)
        wait_write_cycle = cycle;
    end

  int wait_misses = 0;

  // Stream requests of stream_op[p] on every port p with a bit in streams, one a cycle, and offer one
  // request of head_op on head_port after delay cycles. Each port uses a beat of its own.
  task automatic wait_case(string name, bit [31:0] ctrl, int period, int edges, bit [3:0] streams,
                           bit [3:0] stream_op [PORTS], int length, int head_port, bit [3:0] head_op, int delay);
    bit [32:0] line = make_line(1, 40, 700);
    bit [35:0] address;
    longint start;
    longint accepted;
    longint done;
    int source;
    int ahead;
    int left;

    // Make the line resident
    bus_write(REGISTER_CTRL, ctrl);
    for (int sector = 0; sector < 4; sector++) read(3, {line, 3'(2 * sector)});
    drain({name, ": resident line"});

    // Pace the array, start the streams and offer the head
    array_credit_period = period;
    array_credit_edges = edges;
    wait_commands.delete();
    wait_write_cycle = -1;
    wait_bank = bank_of_line(line);
    address = {line, 3'(owned_beat(head_port, line, 0))};
    wait_write = is_write(head_op);
    wait_beat = address[2:0];
    start = cycle + 4;
    for (int index = 0; index < length; index++)
      for (int port = 0; port < PORTS; port++)
        if (streams[port]) send(port, stream_op[port], {line, 3'(owned_beat(port, line, 0))}, draw_data(STREAM_TEST),
                                16'hffff, start + longint'(index));
    send(head_port, head_op, address, draw_data(STREAM_TEST), 16'hffff, start + longint'(delay));

    // Wait for the head's command
    source = -1;
    done = -1;
    while (done < 0) begin
      @(negedge clk);
      if (source < 0) source = find_request(head_port, address, head_op, start);
      if (source >= 0) done = wait_write ? wait_write_cycle : requests[head_port][source].command_cycle;
      if (cycle > start + 4 * length + 2000) fail({name, ": the head was never sent to its array"});
    end
    left = 0;
    for (int port = 0; port < PORTS; port++) left += stimulus[port].size();

    // Count the commands between its acceptance and its own
    accepted = requests[head_port][source].accept_cycle;
    ahead = 0;
    foreach (wait_commands[index])
      if (wait_commands[index] > accepted && wait_commands[index] < done) ahead++;
    note($sformatf("%s: head on port %0d waited %0d access commands and %0d cycles from acceptance to its command, bound %0d commands, %0d stream requests still to send",
                   name, head_port, ahead, done - accepted, WAIT_BOUND, left));
    if (ahead > WAIT_BOUND || left == 0) wait_misses++;
    drain(name);
    wait_bank = -1;
    array_credit_period = 1;
    array_credit_edges = 0;
    bus_write(REGISTER_CTRL, 32'h1);
  endtask

  task automatic wait_report(string test);
    if (wait_misses > 0)
      fail($sformatf("%s: %0d heads waited more than %0d access commands behind same-line streams",
                     test, wait_misses, WAIT_BOUND));
  endtask

  // One stream while the bank takes a group every other cycle
  task automatic test_wait_stream();
    bit [3:0] op [PORTS] = '{OPCODE_ATOMIC, OPCODE_ATOMIC, OPCODE_READ, OPCODE_READ};
    start_block();
    wait_case("wait_stream atomics on port 0, write on port 1", 32'h1, 2, 0, 4'b0001, op, 300, 1, OPCODE_WRITE, 60);
    wait_case("wait_stream atomics on port 0, write on port 1, a cycle later", 32'h1, 2, 0, 4'b0001, op, 300, 1,
              OPCODE_WRITE, 61);
    wait_case("wait_stream atomics on port 1, write on port 0", 32'h1, 2, 0, 4'b0010, op, 300, 0, OPCODE_WRITE, 60);
    wait_case("wait_stream atomics on port 1, write on port 0, a cycle later", 32'h1, 2, 0, 4'b0010, op, 300, 0,
              OPCODE_WRITE, 61);
    wait_case("wait_stream reads on port 0, atomic on port 1", 32'h1, 2, 0, 4'b0001, '{OPCODE_READ, OPCODE_READ,
              OPCODE_READ, OPCODE_READ}, 300, 1, OPCODE_ATOMIC, 60);
    wait_case("wait_stream reads on port 0, atomic on port 1, CTRL 0x3", 32'h3, 2, 0, 4'b0001, '{OPCODE_READ,
              OPCODE_READ, OPCODE_READ, OPCODE_READ}, 300, 1, OPCODE_ATOMIC, 60);
    wait_report("wait_stream");
  endtask

  // Two or three streams while the array returns each credit on the second edge
  task automatic test_wait_streams();
    bit [3:0] writes [PORTS] = '{default: OPCODE_WRITE};
    bit [3:0] reads [PORTS] = '{default: OPCODE_READ};
    start_block();
    wait_case("wait_streams writes on ports 0 and 1, write on port 2", 32'h1, 1, 2, 4'b0011, writes, 150, 2,
              OPCODE_WRITE, 20);
    wait_case("wait_streams reads on ports 0 and 1 with coalescing off, read on port 2", 32'h0, 1, 2, 4'b0011, reads,
              150, 2, OPCODE_READ, 20);
    wait_case("wait_streams writes on ports 0, 1 and 2, write on port 3", 32'h1, 1, 2, 4'b0111, writes, 150, 3,
              OPCODE_WRITE, 20);
    wait_case("wait_streams writes on ports 1, 2 and 3, write on port 0", 32'h1, 1, 2, 4'b1110, writes, 150, 0,
              OPCODE_WRITE, 20);
    wait_case("wait_streams writes on ports 0 and 2, write on port 1, every other cycle", 32'h1, 2, 0, 4'b0101,
              writes, 150, 1, OPCODE_WRITE, 21);
    wait_case("wait_streams reads on port 0, atomics on port 1, write on port 2, CTRL 0x3", 32'h3, 1, 2, 4'b0011,
              '{OPCODE_READ, OPCODE_ATOMIC, OPCODE_READ, OPCODE_READ}, 150, 2, OPCODE_WRITE, 20);
    wait_report("wait_streams");
  endtask
