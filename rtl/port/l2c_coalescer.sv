// Cross-port coalescer

module l2c_coalescer
  import l2c_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 coalesce,

  input  logic [PORTS-1:0]                     head_valid,
  input  logic [PORTS-1:0][HEADER_W-1:0]       head_header,
  input  logic [PORTS-1:0][DATA_W-1:0]         head_data,
  input  logic [PORTS-1:0][BE_W-1:0]           head_be,
  output logic [PORTS-1:0]                     head_taken,

  output logic [PORTS-1:0][1:0]                slot_op,
  output logic [PORTS-1:0][SOURCE_W-1:0]       slot_source,
  output logic [PORTS-1:0][LINE_W-1:0]         slot_line,
  output logic [PORTS-1:0][BEAT_W-1:0]         slot_beat,
  output logic [PORTS-1:0][DATA_W-1:0]         slot_data,
  output logic [PORTS-1:0][BANKS-1:0]          slot_bank,

  output logic [PORTS-1:0]                     leader,
  output logic [PORTS-1:0][PORTS-1:0]          member,
  output logic [PORTS-1:0][BE_W-1:0]           winner_be,
  input  logic [PORTS-1:0]                     pop
);

  // Decode the heads
  logic [PORTS-1:0][1:0]        head_op;
  logic [PORTS-1:0][LINE_W-1:0] head_line;
  logic [PORTS-1:0][BEAT_W-1:0] head_beat;
  logic [PORTS-1:0][BANKS-1:0]  head_bank;
  logic [PORTS-1:0][BE_W-1:0]   head_write_be;

  for (genvar port = 0; port < PORTS; port++) begin : g_decode
    logic [3:0] opcode;
    logic [1:0] bank;

    assign opcode = head_header[port][47:44];
    assign head_line[port] = head_header[port][35:3];
    assign head_beat[port] = head_header[port][2:0];
    assign bank = head_header[port][4:3] ^ head_header[port][6:5];

    always_comb begin
      head_op[port] = MEMBER_READ;
      if (opcode == OPCODE_WRITE) begin
        head_op[port] = MEMBER_WRITE;
      end else if (opcode == OPCODE_ATOMIC) begin
        head_op[port] = MEMBER_ATOMIC;
      end
    end

    assign head_bank[port] = BANKS'(1) << bank;

    // Drop the byte enables of a read, which carries no data
    assign head_write_be[port] = (head_op[port] == MEMBER_READ) ? '0 : head_be[port];
  end

  // Head registers (E2): a head stays until its group is chosen
  logic [PORTS-1:0]            slot_valid;
  logic [PORTS-1:0]            slot_valid_next;
  logic [PORTS-1:0]            load;
  logic [PORTS-1:0][BE_W-1:0]  slot_be;

  assign load = head_valid & (~slot_valid | pop);
  assign head_taken = load;
  assign slot_valid_next = load | (slot_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_slot
    logic                slot_clk;
    logic [1:0]          op;
    logic [SOURCE_W-1:0] source;
    logic [LINE_W-1:0]   line;
    logic [BEAT_W-1:0]   beat;
    logic [DATA_W-1:0]   data;
    logic [BE_W-1:0]     be;
    logic [BANKS-1:0]    bank;

    l2c_clock_gate u_slot_gate (
      .clk(clk),
      .enable(load[port]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      op <= head_op[port];
      source <= head_header[port][43:36];
      line <= head_line[port];
      beat <= head_beat[port];
      data <= head_data[port];
      be <= head_write_be[port];
      bank <= head_bank[port];
    end

    assign slot_op[port] = op;
    assign slot_source[port] = source;
    assign slot_line[port] = line;
    assign slot_beat[port] = beat;
    assign slot_data[port] = data;
    assign slot_be[port] = be;
    assign slot_bank[port] = bank;
  end

  // Compare lines and beats a cycle ahead of the heads that will be in place.
  // Each pair keeps its old result or takes the compare against a head that
  // loads, which keeps the compares out of the grouping and arbitration cycle.
  logic [PORTS-1:0][PORTS-1:0] same_line;
  logic [PORTS-1:0][PORTS-1:0] same_line_next;
  logic [PORTS-1:0][PORTS-1:0] same_beat;
  logic [PORTS-1:0][PORTS-1:0] same_beat_next;

  always_comb begin
    same_line_next = '0;
    same_beat_next = '0;
    for (int low = 0; low < PORTS; low++) begin
      for (int high = low + 1; high < PORTS; high++) begin
        case ({load[low], load[high]})
          2'b00: begin
            same_line_next[low][high] = same_line[low][high];
            same_beat_next[low][high] = same_beat[low][high];
          end
          2'b01: begin
            same_line_next[low][high] = slot_line[low] == head_line[high];
            same_beat_next[low][high] = slot_beat[low] == head_beat[high];
          end
          2'b10: begin
            same_line_next[low][high] = head_line[low] == slot_line[high];
            same_beat_next[low][high] = head_beat[low] == slot_beat[high];
          end
          default: begin
            same_line_next[low][high] = head_line[low] == head_line[high];
            same_beat_next[low][high] = head_beat[low] == head_beat[high];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      same_line <= '0;
      same_beat <= '0;
    end else begin
      same_line <= same_line_next;
      same_beat <= same_beat_next;
    end
  end

  // Classify the heads in place
  logic [PORTS-1:0] is_write;
  logic [PORTS-1:0] is_atomic;
  logic [PORTS-1:0] is_read;
  logic [PORTS-1:0] carries_data;

  for (genvar port = 0; port < PORTS; port++) begin : g_class
    assign is_write[port] = slot_op[port] == MEMBER_WRITE;
    assign is_atomic[port] = slot_op[port] == MEMBER_ATOMIC;
    assign is_read[port] = ~is_write[port] & ~is_atomic[port];
    assign carries_data[port] = ~is_read[port];
  end

  // Mark a head left out of a group led by a lower port, and a leader that
  // the crossbar did not take, until it leaves. A head left below a higher
  // leader stays unmarked, so that two lower streams cannot lead in turn.
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] waiting_next;
  logic [PORTS-1:0] left_out;

  always_comb begin
    left_out = '0;
    for (int first = 0; first < PORTS; first++) begin
      for (int port = first + 1; port < PORTS; port++) begin
        left_out[port] = left_out[port] | (leader[first] & slot_valid[port] & same_line[first][port] & ~member[first][port]);
      end
    end
  end

  assign waiting_next = slot_valid & ~pop & (waiting | left_out | leader);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // Lead a group unless another head to the same line goes first: a marked
  // head before an unmarked one, else the lower port. This is worked out for
  // the heads that will be in place, like the compares, so that arbitration
  // starts from a register.
  logic [PORTS-1:0] leader_next;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      leader_next[port] = slot_valid_next[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other < port && slot_valid_next[other] && same_line_next[other][port] &&
            (waiting_next[other] || !waiting_next[port])) begin
          leader_next[port] = 1'b0;
        end
        if (other > port && slot_valid_next[other] && same_line_next[port][other] &&
            waiting_next[other] && !waiting_next[port]) begin
          leader_next[port] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      leader <= '0;
    end else begin
      leader <= leader_next;
    end
  end

  // Join same-line heads above the leader in port order up to the first that
  // cannot join. The atomic term is kept as a net of its own so that a metal
  // change can mask it.
  (* keep *) logic [PORTS-1:0][PORTS-1:0] atomic_join;

  always_comb begin
    member = '0;
    atomic_join = '0;
    for (int first = 0; first < PORTS; first++) begin
      logic open_group;
      logic group_data;
      logic group_writes;
      logic same;
      logic read_join;
      logic write_join;
      logic joins;

      member[first][first] = leader[first];
      open_group = leader[first] & coalesce;
      group_data = carries_data[first];
      group_writes = is_write[first];
      for (int port = first + 1; port < PORTS; port++) begin
        same = slot_valid[port] & same_line[first][port];
        read_join = is_read[port] & ~group_data;
        write_join = is_write[port] & (~group_data | (group_writes & same_beat[first][port]));
        atomic_join[first][port] = is_atomic[port] & ~group_data;
        joins = open_group & same & (read_join | write_join | atomic_join[first][port]);
        member[first][port] = joins;
        open_group = open_group & (~same | joins);
        group_data = group_data | (joins & carries_data[port]);
        group_writes = group_writes & (~joins | is_write[port]);
      end
    end
  end

  // Pick the byte that wins in a group: the highest member with it enabled
  logic [PORTS-1:0][PORTS-1:0] same_group;

  always_comb begin
    same_group = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        for (int first = 0; first < PORTS; first++) begin
          same_group[port][other] = same_group[port][other] | (member[first][port] & member[first][other]);
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      winner_be[port] = slot_be[port];
      for (int other = port + 1; other < PORTS; other++) begin
        winner_be[port] = winner_be[port] & ~({BE_W{same_group[port][other]}} & slot_be[other]);
      end
    end
  end

endmodule
