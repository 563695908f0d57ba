// Wait buffer

module l2c_bank_wait_buffer
  import l2c_pkg::*;
#(
  parameter int PAYLOAD_W = 196
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Line compare for the slot in T2
  input  logic [LINE_W-1:0]             lookup_line,

  // Request in T3
  input  logic                          same_line_ahead,
  input  logic                          request_valid,
  input  logic                          request_replay,
  input  logic [$clog2(WAIT_SLOTS)-1:0] request_slot,
  input  logic [LINE_W-1:0]             request_line,
  input  logic [PORTS-1:0]              request_members,
  input  logic [PAYLOAD_W-1:0]          request_payload,
  output logic                          waiting_line,

  // Events that may end a wait
  input  logic                          state_event,

  // Replay into T1
  output logic                          replay_valid,
  output logic [$clog2(WAIT_SLOTS)-1:0] replay_slot,
  output logic [LINE_W-1:0]             replay_line,
  output logic [PORTS-1:0]              replay_members,
  output logic [PAYLOAD_W-1:0]          replay_payload,
  input  logic                          replay_taken,

  output logic                          room
);

  localparam int S = WAIT_SLOTS;
  localparam int SLOT_W = $clog2(WAIT_SLOTS);

  logic [S-1:0]         occupied;
  logic [S-1:0]         in_flight;
  logic [S-1:0]         wake;
  logic [S-1:0]         older [S];
  logic [LINE_W-1:0]    line [S];
  logic [PORTS-1:0]     members [S];
  logic [PAYLOAD_W-1:0] payload [S];

  // T2 line compare
  logic [S-1:0] lookup_match;
  logic [S-1:0] pre_match;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      lookup_match[s] = occupied[s] & (line[s] == lookup_line);
    end
  end

  always_ff @(posedge clk) begin
    pre_match <= lookup_match;
  end

  // Correct for the slot taken ahead
  logic [S-1:0] ahead_insert;
  logic [S-1:0] line_slots;

  assign line_slots = (pre_match & occupied) | (ahead_insert & {S{same_line_ahead}});
  assign waiting_line = |line_slots;

  // Slot for the request
  logic             any_wait;
  logic             insert;
  logic             put_back;
  logic             release_slot;
  logic [S-1:0]     free_first;
  logic [S-1:0]     insert_vec;
  logic [S-1:0]     replay_vec;
  logic [S-1:0]     write_vec;

  assign any_wait = request_valid & |request_members;
  assign insert = any_wait & ~request_replay;
  assign put_back = any_wait & request_replay;
  assign release_slot = request_valid & request_replay & ~|request_members;
  assign free_first = ~occupied & ~(~occupied - 1'b1);
  assign insert_vec = insert ? free_first : '0;
  assign replay_vec = S'(1) << request_slot;
  assign write_vec = insert_vec | (put_back ? replay_vec : '0);

  // Slot loaded before the decision
  logic [S-1:0] load_vec;

  assign load_vec = request_valid ? (request_replay ? replay_vec : free_first) : '0;

  // Room for the input queue
  always_comb begin
    int free_count;
    free_count = 0;
    for (int s = 0; s < S; s++) begin
      if (!occupied[s]) begin
        free_count = free_count + 1;
      end
    end
    room = free_count >= 4;
  end

  // Register the replay choice to keep it off the memory enables. A slot stays eligible
  // until it is taken.
  logic [S-1:0] eligible;
  logic [S-1:0] eligible_first;
  logic [S-1:0] pick;
  logic [S-1:0] taken_vec;

  assign taken_vec = replay_taken ? pick : '0;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      eligible[s] = occupied[s] & wake[s] & ~in_flight[s] & ~taken_vec[s] & ~|(older[s] & occupied);
    end
  end

  assign eligible_first = eligible & ~(eligible - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      pick <= eligible_first;
    end
  end

  assign replay_valid = |pick;

  always_comb begin
    replay_slot = '0;
    replay_line = '0;
    replay_members = '0;
    replay_payload = '0;
    for (int s = 0; s < S; s++) begin
      if (pick[s]) begin
        replay_slot = replay_slot | SLOT_W'(s);
        replay_line = replay_line | line[s];
        replay_members = replay_members | members[s];
        replay_payload = replay_payload | payload[s];
      end
    end
  end

  // Slot released
  logic released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_slot;
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      in_flight <= '0;
      wake <= '0;
      ahead_insert <= '0;
    end else begin
      ahead_insert <= insert_vec;
      for (int s = 0; s < S; s++) begin
        if (write_vec[s]) begin
          occupied[s] <= 1'b1;
        end else if (release_slot && replay_vec[s]) begin
          occupied[s] <= 1'b0;
        end

        // Flags follow the load
        if (load_vec[s]) begin
          in_flight[s] <= 1'b0;
          wake[s] <= state_event;
        end else begin
          if (taken_vec[s]) begin
            in_flight[s] <= 1'b1;
          end
          if (taken_vec[s]) begin
            wake[s] <= 1'b0;
          end else if (state_event || released) begin
            wake[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Track older slots of the same line. A free slot is never older than another.
  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (load_vec[s] && !request_replay) begin
        older[s] <= line_slots;
      end else begin
        older[s] <= older[s] & occupied;
      end
    end
  end

  // Slot payload
  for (genvar s = 0; s < S; s++) begin : g_slot
    logic gated_clk;

    l2c_clock_gate u_gate (
      .clk(clk),
      .enable(load_vec[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [LINE_W-1:0]    stored_line;
    logic [PORTS-1:0]     stored_members;
    logic [PAYLOAD_W-1:0] stored_payload;

    always_ff @(posedge gated_clk) begin
      stored_line <= request_line;
      stored_members <= request_members;
      stored_payload <= request_payload;
    end

    assign line[s] = stored_line;
    assign members[s] = stored_members;
    assign payload[s] = stored_payload;
  end

endmodule
