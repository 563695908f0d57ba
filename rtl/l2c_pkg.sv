// Karaganda-L2C package

package l2c_pkg;

  // Sizing
  parameter int MISS_ENTRIES = 12;
  parameter int WAITERS = 4;
  parameter int WAIT_SLOTS = 8;
  parameter int INPUT_QUEUE_DEPTH = 8;
  parameter int ARRAY_CREDITS = 12;
  parameter int ACK_CREDITS = 8;
  parameter int NET_CREDITS = 64;
  parameter int PORTS = 4;
  parameter int BANKS = 4;
  parameter int SETS = 64;
  parameter int WAYS = 16;

  // Field widths
  parameter int LINE_W = 33;
  parameter int TAG_W = 25;
  parameter int SET_W = 6;
  parameter int WAY_W = 4;
  parameter int BEAT_W = 3;
  parameter int SOURCE_W = 8;
  parameter int HEADER_W = 48;
  parameter int DATA_W = 128;
  parameter int BE_W = 16;
  parameter int ENTRY_W = 4;

  // Feedthrough buses of a partition, south edge to north edge. The
  // north-going bus carries a far bank's crossbar group and ack credits
  // through the near bank below it, or a near bank's next-level miss and fill
  // ready through the far bank above it. The south-going bus carries a far
  // bank's acks, crossbar credit and walk status through the near bank, or a
  // near bank's fill and miss ready through the far bank. Bit order, from bit 0:
  //   group: valid, line, member valid, member op, member source, member beat,
  //          data, byte enables, then the far bank's four ack credits
  //   acks:  ack valid, ack source, crossbar credit, walk done
  //   miss:  miss valid, line, sector, entry, fill ready
  //   fill:  fill valid, entry, beat, data, miss ready
  parameter int GROUP_BITS = 1 + LINE_W + PORTS + 2 * PORTS + SOURCE_W * PORTS + BEAT_W * PORTS
                             + DATA_W + BE_W;
  parameter int ACK_BITS = PORTS + SOURCE_W * PORTS + 2;
  parameter int MISS_BITS = 1 + LINE_W + 2 + ENTRY_W + 1;
  parameter int FILL_BITS = 1 + ENTRY_W + BEAT_W + DATA_W + 1;
  parameter int FT_NORTH_W = GROUP_BITS + PORTS;
  parameter int FT_SOUTH_W = FILL_BITS;

  // Request opcodes
  parameter logic [3:0] OPCODE_READ = 4'd0;
  parameter logic [3:0] OPCODE_WRITE = 4'd1;
  parameter logic [3:0] OPCODE_ATOMIC = 4'd2;

  // Group member opcodes
  parameter logic [1:0] MEMBER_READ = 2'd0;
  parameter logic [1:0] MEMBER_WRITE = 2'd1;
  parameter logic [1:0] MEMBER_ATOMIC = 2'd2;

  // Data-array command opcodes
  parameter logic [1:0] ARRAY_ACCESS = 2'd0;
  parameter logic [1:0] ARRAY_FILL = 2'd1;
  parameter logic [1:0] ARRAY_EVICT = 2'd2;

endpackage
