// Network sender model

module l2c_tb_sender
  import l2c_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           index,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_header,
  output logic [127:0] req_data,
  output logic [15:0]  req_be,
  output logic [7:0]   req_flags,
  input  logic         req_credit
);

  int credits;
  int opening_pulses;
  int early_ready;
  bit open;
  bit [7:0] driven_source;

  initial begin
    req_valid = 0;
    req_header = 0;
    req_data = 0;
    req_be = 0;
    req_flags = 0;
  end

  // Lowest source with nothing outstanding
  function automatic int free_source();
    for (int source = 0; source < SOURCES; source++)
      if (source_free(index, source) && !(req_valid && driven_source == source[7:0])) return source;
    return -1;
  endfunction

  function automatic bit port_idle();
    for (int source = 0; source < SOURCES; source++)
      if (!source_free(index, source)) return 0;
    return !req_valid;
  endfunction

  always @(posedge clk) begin
    bit transfer;
    if (!rst_n) begin
      credits = 0;
      opening_pulses = 0;
      early_ready = 0;
      open = 0;
      sender_credits[index] = 0;
      req_valid <= 0;
      if (req_credit === 1'b1 && block_in_reset())
        fail($sformatf("net%0d_req_credit pulsed during reset", index));
      if (req_ready === 1'b1 && block_in_reset())
        fail($sformatf("net%0d_req_ready high during reset", index));
    end else begin
      transfer = req_valid && req_ready === 1'b1;

      // Check ready against the reset, the walk and the credits
      if (!open && req_ready === 1'b1 && cycle < reset_release_cycle + 64)
        fail($sformatf("net%0d_req_ready high %0d cycles after reset, in the set walk", index, cycle - reset_release_cycle));
      if (!open && req_ready === 1'b1) early_ready++;
      if (!open && early_ready > 2)
        fail($sformatf("net%0d_req_ready high before the set walk ended", index));
      // A sender that keeps to its credits never finds the FIFO full
      if (open && (req_valid || credits > 0) && req_ready !== 1'b1)
        fail($sformatf("net%0d_req_ready is %b while the sender holds %0d credits", index, req_ready, credits));
      if ($isunknown(req_credit)) fail($sformatf("net%0d_req_credit is unknown", index));

      // Count credits
      if (req_credit === 1'b1) begin
        if (!open) begin
          open = 1;
          if (open_cycle < 0) open_cycle = cycle;
          port_open_cycle[index] = cycle;
          if (cycle - reset_release_cycle < 64)
            fail($sformatf("net%0d credits granted %0d cycles after reset, before a 64-set walk could end",
                           index, cycle - reset_release_cycle));
        end
        credits++;
        if (opening_pulses < NET_CREDITS) opening_pulses++;
      end else if (open && opening_pulses < NET_CREDITS) begin
        fail($sformatf("net%0d initial credit pulses stopped after %0d", index, opening_pulses));
      end
      if (transfer) begin
        credits--;
        if (credits < 0) fail($sformatf("net%0d transfer without a credit", index));
      end
      if (credits > NET_CREDITS)
        fail($sformatf("net%0d holds %0d credits, more than its FIFO", index, credits));
      sender_credits[index] = credits;

      // Offer the next request
      if (transfer || !req_valid) begin
        int source;
        bit ready_to_go;
        source = -1;
        ready_to_go = credits > 0 && stimulus[index].size() > 0;
        if (ready_to_go) ready_to_go = stimulus[index][0].not_before <= cycle + 1;
        if (ready_to_go && stimulus[index][0].after_idle) ready_to_go = port_idle() && !transfer;
        if (ready_to_go) source = free_source();
        if (source >= 0) begin
          stimulus_t next;
          next = stimulus[index].pop_front();
          req_valid <= 1;
          req_header <= make_header(next.opcode, source[7:0], next.beat_address);
          req_data <= next.data;
          req_be <= next.be;
          req_flags <= next.flags;
          driven_source = source[7:0];
        end else begin
          req_valid <= 0;
          req_header <= 0;
          req_data <= 0;
          req_be <= 0;
          req_flags <= 0;
        end
      end
    end
  end

endmodule
