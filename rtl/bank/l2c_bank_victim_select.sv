// Victim way select

module l2c_bank_victim_select
  import l2c_pkg::*;
(
  input  logic [4*WAYS-1:0] ages,
  input  logic [WAYS-1:0]   allowed,
  output logic              found,
  output logic [WAYS-1:0]   victim
);

  logic [WAYS-1:0] decoded [WAYS];
  logic [WAYS-1:0] ages_present;
  logic [WAYS-1:0] reversed;
  logic [WAYS-1:0] reversed_first;
  logic [WAYS-1:0] oldest_age;

  // Mark the ages of the allowed ways. The ages are a permutation, so the oldest is one way.
  always_comb begin
    ages_present = '0;
    for (int w = 0; w < WAYS; w++) begin
      decoded[w] = WAYS'(1) << ages[4*w +: 4];
      if (allowed[w]) begin
        ages_present = ages_present | decoded[w];
      end
    end
  end

  // Highest age present
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      reversed[k] = ages_present[WAYS - 1 - k];
    end
  end

  assign reversed_first = reversed & ~(reversed - 1'b1);

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      oldest_age[k] = reversed_first[WAYS - 1 - k];
    end
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = allowed[w] & |(decoded[w] & oldest_age);
    end
  end

  assign found = |ages_present;

endmodule
