// Bank stand-in for the top-level test

module l2c_bank
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         init_done,

  input  logic         xbar_valid,
  input  logic [32:0]  xbar_line,
  input  logic [3:0]   xbar_member_valid,
  input  logic [7:0]   xbar_member_op,
  input  logic [31:0]  xbar_member_source,
  input  logic [11:0]  xbar_member_beat,
  input  logic [127:0] xbar_data,
  input  logic [15:0]  xbar_be,
  output logic         xbar_credit,

  output logic [3:0]   ack_valid,
  output logic [31:0]  ack_source,
  input  logic [3:0]   ack_credit,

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

  input  logic [FT_NORTH_W-1:0] ft_north_in,
  output logic [FT_NORTH_W-1:0] ft_north_out,
  input  logic [FT_SOUTH_W-1:0] ft_south_in,
  output logic [FT_SOUTH_W-1:0] ft_south_out
);

  // Feedthroughs, as in the partition
  assign ft_north_out = ft_north_in;
  assign ft_south_out = ft_south_in;


  // Every group is a hit: queue it, pass T1 to T3, then register one access
  // and the acks at T4. Misses and fills only run a numbered stream each way, so
  // the test can check the next-level registers for order and loss.
  typedef struct packed {
    logic [32:0]  line;
    logic [3:0]   member_valid;
    logic [7:0]   member_op;
    logic [31:0]  member_source;
    logic [11:0]  member_beat;
    logic [127:0] data;
    logic [15:0]  be;
  } group_t;

  // Set walk
  logic [6:0] walk_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      walk_count <= walk_count + 7'd1;
      init_done <= walk_count == 7'd63;
    end
  end

  // Input queue (E5) and stages T1 to T4
  group_t     queue [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic [2:0] stage_valid;
  group_t     stage [3];
  logic       take;
  group_t     incoming;

  assign incoming = '{xbar_line, xbar_member_valid, xbar_member_op, xbar_member_source, xbar_member_beat, xbar_data, xbar_be};
  assign take = queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      stage_valid <= '0;
      xbar_credit <= 1'b0;
    end else begin
      if (xbar_valid) begin
        queue[queue_tail] <= incoming;
        queue_tail <= queue_tail + 3'd1;
        if (queue_count == 4'd8) begin
          $error("bank input queue overflow");
        end
      end
      if (take) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(xbar_valid) - 4'(take);
      xbar_credit <= take;
      stage_valid <= {stage_valid[1:0], take};
      stage[0] <= queue[queue_head];
      stage[1] <= stage[0];
      stage[2] <= stage[1];
    end
  end

  // Access command at T4, registered at the bank's array port
  logic [3:0] array_credits;
  group_t     done;
  logic       done_valid;
  logic [3:0] readers;
  logic [3:0] writers;
  logic [2:0] write_beat;

  assign done = stage[2];
  assign done_valid = stage_valid[2];

  always_comb begin
    readers = '0;
    writers = '0;
    write_beat = '0;
    for (int port = 0; port < 4; port++) begin
      if (done.member_valid[port] && done.member_op[2*port +: 2] != MEMBER_WRITE) begin
        readers[port] = 1'b1;
      end
      if (done.member_valid[port] && done.member_op[2*port +: 2] != MEMBER_READ) begin
        writers[port] = 1'b1;
        write_beat = done.member_beat[3*port +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_cmd_valid <= 1'b0;
      array_credits <= 4'(ARRAY_CREDITS);
    end else begin
      array_cmd_valid <= done_valid;
      array_credits <= array_credits - 4'(done_valid) + 4'(array_cmd_credit);
      if (done_valid && array_credits == 4'd0) begin
        $error("bank command without an array credit");
      end
    end
  end

  always_ff @(posedge clk) begin
    array_cmd_opcode <= ARRAY_ACCESS;
    array_cmd_set <= done.line[7:2];
    array_cmd_way <= '0;
    array_cmd_beat <= write_beat;
    array_cmd_write <= writers != '0;
    array_cmd_data <= done.data;
    array_cmd_be <= done.be;
    array_cmd_dest_valid <= readers;
    array_cmd_dest_source <= done.member_source;
    array_cmd_dest_beat <= done.member_beat;
    array_cmd_tag <= done.line[32:8];
    array_cmd_sectors <= '0;
  end

  // Acks: a queue per port, sent against the top's ack credits
  logic [7:0]  ack_queue [4][64];
  logic [5:0]  ack_head [4];
  logic [5:0]  ack_tail [4];
  logic [6:0]  ack_count [4];
  logic [4:0]  ack_credits [4];
  logic [3:0]  ack_send;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      ack_send[port] = ack_count[port] != 7'd0 && ack_credits[port] != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= '0;
      for (int port = 0; port < 4; port++) begin
        ack_head[port] <= '0;
        ack_tail[port] <= '0;
        ack_count[port] <= '0;
        ack_credits[port] <= 5'(ACK_CREDITS);
      end
    end else begin
      ack_valid <= ack_send;
      for (int port = 0; port < 4; port++) begin
        logic arrive;
        arrive = done_valid && done.member_valid[port];
        if (arrive) begin
          ack_queue[port][ack_tail[port]] <= done.member_source[8*port +: 8];
          ack_tail[port] <= ack_tail[port] + 6'd1;
        end
        if (ack_send[port]) begin
          ack_source[8*port +: 8] <= ack_queue[port][ack_head[port]];
          ack_head[port] <= ack_head[port] + 6'd1;
        end
        ack_count[port] <= ack_count[port] + 7'(arrive) - 7'(ack_send[port]);
        ack_credits[port] <= ack_credits[port] - 5'(ack_send[port]) + 5'(ack_credit[port]);
        if (ack_credit[port] && ack_credits[port] == 5'(ACK_CREDITS)) begin
          $error("ack credit returned beyond the bank's own");
        end
      end
    end
  end

  // Numbered miss stream toward the next level
  logic [15:0] miss_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_number <= '0;
      next_miss_valid <= 1'b0;
    end else begin
      if (next_miss_valid && next_miss_ready) begin
        miss_number <= miss_number + 16'd1;
      end
      next_miss_valid <= init_done;
    end
  end

  assign next_miss_line = {17'd0, miss_number};
  assign next_miss_sector = miss_number[1:0];
  assign next_miss_entry = miss_number[5:2];

  // Fill stream check: numbered beats must arrive in order, none lost
  logic [15:0] fill_number;
  logic [3:0]  fill_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_number <= '0;
      fill_pattern <= 4'b1011;
    end else begin
      fill_pattern <= {fill_pattern[2:0], fill_pattern[3] ^ fill_pattern[2]};
      if (next_fill_valid && next_fill_ready && !scan_en) begin
        if (next_fill_data[15:0] != fill_number) begin
          $error("fill beat %0d arrived, %0d expected", next_fill_data[15:0], fill_number);
        end
        fill_number <= fill_number + 16'd1;
      end
    end
  end

  assign next_fill_ready = init_done && fill_pattern[0];

  // One scan flop per chain
  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

endmodule
