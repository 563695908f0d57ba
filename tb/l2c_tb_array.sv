// Data-array model

module l2c_tb_array
  import l2c_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           index,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_opcode,
  input  logic [5:0]   cmd_set,
  input  logic [3:0]   cmd_way,
  input  logic [2:0]   cmd_beat,
  input  logic         cmd_write,
  input  logic [127:0] cmd_data,
  input  logic [15:0]  cmd_be,
  input  logic [3:0]   cmd_dest_valid,
  input  logic [31:0]  cmd_dest_source,
  input  logic [11:0]  cmd_dest_beat,
  input  logic [24:0]  cmd_tag,
  input  logic [3:0]   cmd_sectors,
  output logic         cmd_credit,
  output logic         evict_done
);

  typedef struct {
    bit [1:0] opcode;
    bit [5:0] set;
    bit [3:0] way;
    bit [2:0] beat;
    bit write;
    bit [127:0] data;
    bit [15:0] be;
    bit [3:0] dest_valid;
    bit [31:0] dest_source;
    bit [11:0] dest_beat;
    bit [24:0] tag;
    bit [3:0] sectors;
    longint due;
  } command_t;

  typedef struct {
    bit [32:0] line;
    bit [3:0] sectors;
    bit [1023:0] data;
    longint due;
  } writeback_t;

  command_t commands [$];
  writeback_t writebacks [$];
  bit [127:0] storage [8192];
  bit stored [8192];
  longint last_due;
  longint last_writeback_due;

  initial begin
    cmd_credit = 0;
    evict_done = 0;
  end

  // The macros come up with any contents
  function automatic bit [127:0] read_beat(bit [5:0] set, bit [3:0] way, bit [2:0] beat);
    int address = int'({set, way, beat});
    if (stored[address]) return storage[address];
    return {mix(64'(address) ^ image_salt ^ 64'(index << 20)), mix(64'(address) + 64'(index))};
  endfunction

  function automatic void write_beat(bit [5:0] set, bit [3:0] way, bit [2:0] beat, bit [127:0] data);
    int address = int'({set, way, beat});
    storage[address] = data;
    stored[address] = 1;
  endfunction

  function automatic string describe(command_t command);
    return $sformatf("array%0d command opcode %0d set %0d way %0d beat %0d write %0b be %04h dest %04b sectors %04b",
                     index, command.opcode, command.set, command.way, command.beat, command.write, command.be,
                     command.dest_valid, command.sectors);
  endfunction

  // Unused fields are driven to 0
  function automatic void check_fields(command_t command);
    string what = describe(command);
    for (int port = 0; port < PORTS; port++)
      if (!command.dest_valid[port] && (command.dest_source[port*8 +: 8] != 0 || command.dest_beat[port*3 +: 3] != 0))
        fail({what, ": destination fields of an unused port are not 0"});
    case (command.opcode)
      COMMAND_ACCESS: begin
        if (command.tag != 0 || command.sectors != 0) fail({what, ": access with tag or sectors set"});
        if (!command.write && (command.data != 0 || command.be != 0 || command.beat != 0))
          fail({what, ": read access with write fields set"});
      end
      COMMAND_FILL: begin
        if (command.be != 16'hffff) fail({what, ": fill without all byte enables"});
        if (command.write || command.dest_valid != 0 || command.tag != 0 || command.sectors != 0)
          fail({what, ": fill with access or evict fields set"});
      end
      COMMAND_EVICT: begin
        if (command.sectors == 0) fail({what, ": evict of no sector"});
        if (command.write || command.data != 0 || command.be != 0 || command.beat != 0 || command.dest_valid != 0)
          fail({what, ": evict with access fields set"});
      end
      default: fail({what, ": reserved command opcode"});
    endcase
  endfunction

  // Carry out one command in arrival order
  function automatic void perform(command_t command);
    case (command.opcode)
      COMMAND_ACCESS: begin
        for (int port = 0; port < PORTS; port++)
          if (command.dest_valid[port])
            check_read(index, port, int'(command.dest_source[port*8 +: 8]),
                       read_beat(command.set, command.way, command.dest_beat[port*3 +: 3]));
        if (fault == "lost_write" && command.write && access_count[index] % 16 == 5) command.write = 0;
        if (command.write)
          write_beat(command.set, command.way, command.beat,
                     merge_bytes(read_beat(command.set, command.way, command.beat), command.data, command.be));
      end
      COMMAND_FILL: write_beat(command.set, command.way, command.beat, command.data);
      COMMAND_EVICT: begin
        writeback_t writeback;
        writeback.line = line_from_tag(index, int'(command.set), command.tag);
        writeback.sectors = command.sectors;
        for (int beat = 0; beat < 8; beat++)
          writeback.data[beat*128 +: 128] = read_beat(command.set, command.way, beat[2:0]);
        writeback.due = cycle + pick(STREAM_ARRAY + index, writeback_delay_min, writeback_delay_max);
        if (writeback.due < last_writeback_due) writeback.due = last_writeback_due;
        last_writeback_due = writeback.due;
        writebacks.push_back(writeback);
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin
    bit credit;
    bit evicted;
    bit done;
    if (!rst_n) begin
      if (block_in_reset() && cmd_valid === 1'b1) fail($sformatf("array%0d command during reset", index));
      if (block_in_reset() && cmd_valid !== 1'b0 && cmd_valid !== 1'b1)
        fail($sformatf("array%0d_cmd_valid is unknown in reset", index));
      commands.delete();
      writebacks.delete();
      last_due = 0;
      last_writeback_due = 0;
      array_queued[index] = 0;
      writeback_queued[index] = 0;
      cmd_credit <= 0;
      evict_done <= 0;
    end else begin
      if ($isunknown(cmd_valid)) fail($sformatf("array%0d_cmd_valid is unknown", index));

      // Take a command
      if (cmd_valid === 1'b1) begin
        command_t command;
        if ($isunknown({cmd_opcode, cmd_set, cmd_way, cmd_beat, cmd_write, cmd_data, cmd_be, cmd_dest_valid,
                        cmd_dest_source, cmd_dest_beat, cmd_tag, cmd_sectors}))
          fail($sformatf("array%0d command with unknown fields", index));
        if (open_cycle < 0) fail($sformatf("array%0d command before the set walk ended", index));
        command.opcode = cmd_opcode;
        command.set = cmd_set;
        command.way = cmd_way;
        command.beat = cmd_beat;
        command.write = cmd_write;
        command.data = cmd_data;
        command.be = cmd_be;
        command.dest_valid = cmd_dest_valid;
        command.dest_source = cmd_dest_source;
        command.dest_beat = cmd_dest_beat;
        command.tag = cmd_tag;
        command.sectors = cmd_sectors;
        check_fields(command);
        if (commands.size() >= ARRAY_CREDITS)
          fail($sformatf("array%0d received a command with all %0d credits in use", index, ARRAY_CREDITS));
        if (command.opcode == COMMAND_ACCESS)
          for (int port = 0; port < PORTS; port++)
            if (command.dest_valid[port])
              command_issued(index, port, int'(command.dest_source[port*8 +: 8]), int'(command.set),
                             int'(command.dest_beat[port*3 +: 3]), command.write, int'(command.beat), command.be,
                             command.data);
        // The credit is driven on the edge the command is due, so the block samples it one edge later
        if (array_credit_edges > 0) command.due = cycle + array_credit_edges - 1;
        else command.due = cycle + pick(STREAM_ARRAY + index, 0, array_delay_max);
        if (command.due < last_due) command.due = last_due;
        last_due = command.due;
        commands.push_back(command);
        case (command.opcode)
          COMMAND_ACCESS: access_count[index]++;
          COMMAND_FILL: fill_count[index]++;
          default: evict_count[index]++;
        endcase
        last_progress = cycle;
      end

      // Perform the oldest command and return its credit
      credit = 0;
      evicted = 0;
      if (commands.size() > 0 && commands[0].due <= cycle && cycle % longint'(array_credit_period) == 0) begin
        evicted = commands[0].opcode == COMMAND_EVICT;
        perform(commands.pop_front());
        credit = 1;
      end
      cmd_credit <= credit;

      // Hand the oldest write-back to the next level
      done = 0;
      if (writebacks.size() > 0 && writebacks[0].due <= cycle) begin
        writeback_t writeback;
        writeback = writebacks.pop_front();
        for (int beat = 0; beat < 8; beat++)
          if (writeback.sectors[beat / 2]) write_back({writeback.line, beat[2:0]}, writeback.data[beat*128 +: 128]);
        writebacks_done++;
        done = fault != "early_done";
        last_progress = cycle;
      end
      if (fault == "early_done" && evicted) done = 1;
      evict_done <= done;
      array_queued[index] = commands.size();
      writeback_queued[index] = writebacks.size();
    end
  end

endmodule
