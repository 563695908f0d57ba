// Control outputs after reset from all-X

`timescale 1ps/1ps

module xcheck_tb;

  localparam time PERIOD = 1000;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   first_unknown [string];
  int   checked;

  // Note the first cycle at which an output is unknown
  function automatic void note(input string name, input logic unknown, input int cycle);
    if (unknown && !first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      $display("xcheck: %s unknown %0d cycles after reset", name, cycle);
    end
  endfunction

  // Netlist instance with idle inputs, and its control outputs
  `include "xcheck_dut.svh"

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    $display("xcheck: reset for %0d cycles, then %0d idle cycles", RESET_CYCLES, IDLE_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release the reset away from the clock edge
    #(PERIOD / 4);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end

    show_controls();
    if (first_unknown.num() == 0) begin
      $display("xcheck: PASS %0d control outputs known for %0d cycles after reset", checked, IDLE_CYCLES);
    end else begin
      $error("xcheck: FAIL %0d of %0d control outputs unknown after reset", first_unknown.num(), checked);
    end
    $finish;
  end

endmodule
