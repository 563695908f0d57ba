// Register accesses at the end of a reset

  // The slave acts on rst_n one edge late, so HREADYOUT is high from L2 on
  localparam int READY_RESET_EDGE = 2;

  bit reset_ready_check;

  // Check the slave's ready in reset
  always @(posedge clk)
    if (reset_ready_check && !rst_n && reset_edges >= READY_RESET_EDGE && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout is %b on edge L%0d of a reset", ahb_hreadyout, reset_edges));

  function automatic bus_request_t register_access(bit write, bit [7:0] address, bit [31:0] data);
    bus_request_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = 3'd2;
    return item;
  endfunction

  // Write 0 to CTRL with its address phase on H<high_edge> and read STATUS
  // behind it. Call it before H0.
  task automatic early_write(int high_edge, string what);
    bus_result_t written;
    bus_result_t status;
    bit [31:0] control;
    longint start = cycle;

    bus_results.delete();
    u_ahb.first_address_edge = high_edge - 1;
    bus_requests.push_back(register_access(1, REGISTER_CTRL, 32'h0));
    bus_requests.push_back(register_access(0, REGISTER_STATUS, 32'h0));
    while (bus_results.size() < 2) begin
      @(negedge clk);
      if (cycle - start > OPEN_CYCLES)
        fail($sformatf("%s: the write on H%0d and the STATUS read did not complete in %0d cycles", what, high_edge,
                       OPEN_CYCLES));
    end
    u_ahb.first_address_edge = RESET_STAGES - 1;
    written = bus_results.pop_front();
    status = bus_results.pop_front();
    wait_open();
    bus_read(REGISTER_CTRL, control);
    note($sformatf("%s: CTRL write taken on H%0d held %0d cycles to %0d, walk ended at %0d, STATUS %08h, CTRL %08h",
                   what, written.start_cycle - reset_release_cycle, written.waits, written.done_cycle, open_cycle,
                   status.data, control));

    // Check the write took effect and waited for the walk
    if (control !== 32'h0)
      fail($sformatf("%s: CTRL reads %08h after a write of 0 on H%0d, the write was lost", what, control, high_edge));
    if (written.start_cycle != reset_release_cycle + high_edge)
      fail($sformatf("%s: CTRL write taken at %0d, expected H%0d at %0d", what, written.start_cycle, high_edge,
                     reset_release_cycle + high_edge));
    if (written.waits == 0 || written.done_cycle < open_cycle - 3)
      fail($sformatf("%s: CTRL write taken on H%0d completed at %0d after %0d wait states, before the walk ended at %0d",
                     what, high_edge, written.done_cycle, written.waits, open_cycle));

    // Check STATUS as it stands at the end of its data phase
    if (status.data !== 32'h1)
      fail($sformatf("%s: STATUS behind the early write reads %08h, completed at %0d", what, status.data,
                     status.done_cycle));
  endtask

  task automatic test_ahb_reset_edge();
    longint stop;
    reset_ready_check = 1;
    start_block();

    // Write on each of the edges that the block spends in reset after rst_n rises
    for (int high_edge = 1; high_edge < RESET_STAGES; high_edge++) begin
      bus_write(REGISTER_CTRL, 32'h1);
      reset_block(RESET_MIN_CYCLES);
      early_write(high_edge, $sformatf("write on H%0d", high_edge));
    end

    // Reset the block while a data phase waits for the walk
    bus_write(REGISTER_CTRL, 32'h1);
    reset_block(RESET_MIN_CYCLES);
    bus_requests.push_back(register_access(0, REGISTER_STATUS, 32'h0));
    wait_cycles(RESET_STAGES + 20);
    if (ahb_hreadyout !== 1'b0) fail("STATUS read in the walk is not held");
    note("ahb_reset_edge: reset in the walk with a STATUS read held");
    reset_block(RESET_MIN_CYCLES);
    early_write(1, "reset in the walk");

    // Reset the block in the middle of network and register traffic
    bus_write(REGISTER_CTRL, 32'h1);
    stop = cycle + 300;
    while (cycle < stop) begin
      for (int port = 0; port < PORTS; port++)
        while (stimulus[port].size() < 4) random_request(port, 0, 4, 24, 30, 5, cycle + pick(STREAM_TEST, 0, 2));
      if (bus_requests.size() == 0)
        bus_requests.push_back(register_access(0, 8'(pick(STREAM_TEST, 1, 4) * 4), 32'h0));
      @(negedge clk);
    end
    note($sformatf("ahb_reset_edge: reset with %0d requests outstanding", outstanding));
    bus_requests.delete();
    reset_block(RESET_MIN_CYCLES + 2);
    early_write(1, "reset in traffic");
    reset_ready_check = 0;
  endtask
