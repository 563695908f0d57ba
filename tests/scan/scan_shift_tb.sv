// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time PERIOD = 10000;
  localparam int COMPARED = 256;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Chain lengths from the trace and the instance of the netlist
  `include "scan_shift_dut.svh"

  always #(PERIOD / 2) clk = ~clk;

  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          agreements [CHAINS];
  int          complements [CHAINS];
  int          unknowns [CHAINS];
  int          longest;
  int          failures;

  // Next bit of a 32-bit Galois LFSR
  function automatic logic step(input int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_out ? 32'h8020_0003 : 32'h0);
    return bit_out;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1357_9bdf + 32'h0101_0f0f * chain;
      agreements[chain] = 0;
      complements[chain] = 0;
      unknowns[chain] = 0;
      if (LENGTHS[chain] > longest) longest = LENGTHS[chain];
      $display("scan_shift: chain %0d has %0d flops", chain, LENGTHS[chain]);
    end

    // Shift with scan_en high and compare each output with the bit sent a
    // chain length earlier. Strobe late in the cycle, because a lockup latch
    // on the scan output passes its bit only while the clock is low.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(step(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD * 2 / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain]) begin
          if (scan_out[chain] === sent[chain][cycle - LENGTHS[chain]]) agreements[chain]++;
          else if (scan_out[chain] === ~sent[chain][cycle - LENGTHS[chain]]) complements[chain]++;
          else unknowns[chain]++;
        end
      end
      if (cycle % 1000 == 999) $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, longest + COMPARED);
    end

    // Verdict per chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = longest + COMPARED - LENGTHS[chain];
      if (agreements[chain] == compared) begin
        $display("scan_shift: pass chain %0d, %0d bits after %0d flops", chain, compared, LENGTHS[chain]);
      end else begin
        failures++;
        $display("scan_shift: FAIL chain %0d, %0d of %0d bits agree, %0d inverted, %0d unknown",
                 chain, agreements[chain], compared, complements[chain], unknowns[chain]);
        if (complements[chain] == compared) $display("scan_shift: chain %0d passes its data inverted", chain);
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS %0d chains", CHAINS);
    end else begin
      $error("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
