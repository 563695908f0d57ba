// Network request port and ingress FIFO

module l2c_port_ingress
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                open,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [HEADER_W-1:0] req_header,
  input  logic [DATA_W-1:0]   req_data,
  input  logic [BE_W-1:0]     req_be,
  output logic                req_credit,

  output logic                accepted,

  output logic                head_valid,
  output logic [HEADER_W-1:0] head_header,
  output logic [DATA_W-1:0]   head_data,
  output logic [BE_W-1:0]     head_be,
  input  logic                head_taken
);

  localparam int STORED_W = HEADER_W + DATA_W + BE_W;
  localparam int COUNT_W = 7;

  // Port register (E0)
  logic                port_load;
  logic                port_clk;
  logic                port_valid;
  logic [HEADER_W-1:0] port_header;
  logic [DATA_W-1:0]   port_data;
  logic [BE_W-1:0]     port_be;

  assign port_load = req_valid & req_ready;

  l2c_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_header <= req_header;
    port_data <= req_data;
    port_be <= req_be;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load;
    end
  end

  assign accepted = port_valid;

  // FIFO state
  logic [5:0]          write_pointer;
  logic [5:0]          read_pointer;
  logic [COUNT_W-1:0]  count;
  logic [COUNT_W-1:0]  count_next;
  logic                in_flight;
  logic                fifo_empty;
  logic                fifo_write;
  logic                fifo_read;
  logic                bypass;

  // Output stage (E1): entry 0 is the head
  logic [1:0]          stage_valid;
  logic [STORED_W-1:0] head_entry;
  logic [STORED_W-1:0] tail_entry;
  logic [1:0]          occupied;
  logic                incoming;
  logic [STORED_W-1:0] incoming_entry;
  logic [STORED_W-1:0] port_entry;
  logic [STORED_W-1:0] read_entry;

  assign fifo_empty = count == '0;
  assign occupied = {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]} + {1'b0, in_flight};

  // Bypass the macros only when nothing is queued ahead of the request
  assign bypass = port_valid & fifo_empty & ~in_flight & ~(stage_valid[0] & stage_valid[1]);
  assign fifo_write = port_valid & ~bypass;

  // Read when the entry will find room in the output stage a cycle later
  assign fifo_read = ~fifo_empty & ((occupied < 2'd2) | ((occupied == 2'd2) & head_taken));

  // Prepare both counts, so the late read only selects
  logic [COUNT_W-1:0] count_written;

  assign count_written = count + COUNT_W'(fifo_write);
  assign count_next = fifo_read ? count_written - COUNT_W'(1) : count_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(fifo_write);
      read_pointer <= read_pointer + 6'(fifo_read);
      count <= count_next;
      in_flight <= fifo_read;
    end
  end

  // Ingress FIFO macros: header with byte enables, data low, data high
  logic [63:0] read_header;
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;

  l2c_regfile_64x64 u_header_fifo (
    .clk(clk),
    .scan_en(scan_en),
    .read(~fifo_empty),
    .read_address(read_pointer),
    .read_data(read_header),
    .write(fifo_write),
    .write_address(write_pointer),
    .write_data({port_be, port_header}),
    .write_mask('1)
  );

  l2c_regfile_64x64 u_data_low_fifo (
    .clk(clk),
    .scan_en(scan_en),
    .read(~fifo_empty),
    .read_address(read_pointer),
    .read_data(read_data_low),
    .write(fifo_write),
    .write_address(write_pointer),
    .write_data(port_data[63:0]),
    .write_mask('1)
  );

  l2c_regfile_64x64 u_data_high_fifo (
    .clk(clk),
    .scan_en(scan_en),
    .read(~fifo_empty),
    .read_address(read_pointer),
    .read_data(read_data_high),
    .write(fifo_write),
    .write_address(write_pointer),
    .write_data(port_data[127:64]),
    .write_mask('1)
  );

  // Select the entry that enters the output stage
  assign port_entry = {port_be, port_header, port_data};
  assign read_entry = {read_header, read_data_high, read_data_low};
  assign incoming = bypass | in_flight;
  assign incoming_entry = bypass ? port_entry : read_entry;

  // Shift the output stage on a pop and append the incoming entry
  logic [1:0] stage_load;
  logic       head_clk;
  logic       tail_clk;
  logic [1:0] stage_valid_next;
  logic       head_pop;

  assign head_pop = head_taken & stage_valid[0];
  assign stage_load[0] = head_pop | (~stage_valid[0] & incoming);
  assign stage_load[1] = incoming & ((stage_valid[0] & ~head_pop) | stage_valid[1]);

  always_comb begin
    stage_valid_next = stage_valid;
    if (head_pop) begin
      stage_valid_next[0] = stage_valid[1] | incoming;
      stage_valid_next[1] = stage_valid[1] & incoming;
    end else if (incoming) begin
      stage_valid_next[0] = 1'b1;
      stage_valid_next[1] = stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_valid_next;
    end
  end

  l2c_clock_gate u_head_gate (
    .clk(clk),
    .enable(stage_load[0]),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  l2c_clock_gate u_tail_gate (
    .clk(clk),
    .enable(stage_load[1]),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  // The head loads only on a pop while the tail is valid, so the tail valid
  // alone selects the source and the late pop stays on the clock gate
  always_ff @(posedge head_clk) begin
    if (stage_valid[1]) begin
      head_entry <= tail_entry;
    end else begin
      head_entry <= incoming_entry;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= incoming_entry;
  end

  assign head_valid = stage_valid[0];
  assign {head_be, head_header, head_data} = head_entry;

  // Credits: 64 owed from reset, paid once the walk has ended. A freed
  // entry is registered before it is counted, to keep the pop off this adder.
  logic [COUNT_W-1:0] owed;
  logic               credit_pulse;
  logic               freed;

  assign credit_pulse = open & (owed != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= COUNT_W'(NET_CREDITS);
      freed <= 1'b0;
    end else begin
      owed <= owed + COUNT_W'(freed) - COUNT_W'(credit_pulse);
      freed <= bypass | fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= credit_pulse;
    end
  end

  // Ready: open after the walk, closed only if the macros could overflow.
  // The bound leaves out this cycle's read, whose credit is not yet returned.
  logic [COUNT_W:0] committed;

  assign committed = {1'b0, count} + {{COUNT_W{1'b0}}, fifo_write} + {{COUNT_W{1'b0}}, port_load};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= open & (committed < (COUNT_W + 1)'(NET_CREDITS));
    end
  end

endmodule
