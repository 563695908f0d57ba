// Array credit loop test

  localparam int CREDIT_LOOP_SETTLE = 300;
  localparam int CREDIT_LOOP_WINDOW = 1000;
  localparam real CREDIT_LOOP_FLOOR = 3.9;

  // Hits from every port every cycle. In "read" and "write" port p sends to bank p only,
  // in "rotate" each port moves on to the next bank every request.
  task automatic credit_loop_phase(string kind, bit [32:0] lines [BANKS][PORTS], int edges, output real rate);
    longint counted [BANKS];
    longint commands [BANKS];
    longint total = 0;
    longint misses = 0;
    int sent [PORTS] = '{default: 0};
    foreach (miss_count[bank]) misses += miss_count[bank];
    array_credit_edges = edges;

    // Keep every sender busy, then count commands once the FIFOs have filled
    for (int elapsed = 0; elapsed < CREDIT_LOOP_SETTLE + CREDIT_LOOP_WINDOW; elapsed++) begin
      for (int port = 0; port < PORTS; port++)
        while (stimulus[port].size() < 4) begin
          bit [32:0] line = lines[port][sent[port] % PORTS];
          bit [2:0] beat = 3'((sent[port] / PORTS) % 8);
          case (kind)
            "write": write(port, {line, 3'(owned_beat(port, line, beat[0]))}, 16'(draw(STREAM_TEST)));
            "rotate": read(port, {lines[(port + sent[port]) % BANKS][port], beat});
            default: read(port, {line, beat});
          endcase
          sent[port]++;
        end
      if (elapsed == CREDIT_LOOP_SETTLE)
        for (int bank = 0; bank < BANKS; bank++) counted[bank] = access_count[bank];
      @(negedge clk);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      commands[bank] = access_count[bank] - counted[bank];
      total += commands[bank];
    end
    rate = real'(total) / real'(CREDIT_LOOP_WINDOW);
    note($sformatf("credit_loop: %s hits, credit on edge %0d after the command: %0d, %0d, %0d and %0d commands in banks 0 to 3 in %0d cycles, %.3f requests a cycle",
                   kind, edges, commands[0], commands[1], commands[2], commands[3], CREDIT_LOOP_WINDOW, rate));
    drain({"credit_loop ", kind});

    // Check that every request hit
    foreach (miss_count[bank]) misses -= miss_count[bank];
    if (misses != 0) fail($sformatf("bench: credit_loop %s phase missed %0d times on resident lines", kind, -misses));
  endtask

  task automatic test_credit_loop();
    bit [32:0] lines [BANKS][PORTS];
    int edges = 5;
    real rate;
    string slow = "";
    string kinds [3] = '{"read", "write", "rotate"};
    void'($value$plusargs("credit_edges=%d", edges));
    start_block();

    // Make four lines of each bank resident
    for (int bank = 0; bank < BANKS; bank++)
      for (int index = 0; index < PORTS; index++) begin
        lines[bank][index] = make_line(bank, 12 + index, 300 + bank);
        for (int beat = 0; beat < 8; beat++) read(beat % PORTS, {lines[bank][index], 3'(beat)});
      end
    drain("credit_loop warm-up");
    note("credit_loop: four lines of each bank resident");

    // Measure each kind at the given delay, then reads at every shorter one
    foreach (kinds[phase]) begin
      credit_loop_phase(kinds[phase], lines, edges, rate);
      if (rate < CREDIT_LOOP_FLOOR) slow = {slow, $sformatf(", %s at %0d edges %.3f", kinds[phase], edges, rate)};
    end
    for (int shorter = 1; shorter < edges; shorter++) begin
      credit_loop_phase("read", lines, shorter, rate);
      if (rate < CREDIT_LOOP_FLOOR) slow = {slow, $sformatf(", read at %0d edges %.3f", shorter, rate)};
    end
    array_credit_edges = 0;
    if (slow != "")
      fail($sformatf("credit_loop: the slice took fewer than %.1f requests a cycle%s", CREDIT_LOOP_FLOOR, slow));
  endtask
