// Partition respin logic for spare cells

module bank_fill_no_merge_gates
  import l2c_pkg::*;
(
  // Inverted outputs of the base's scan flops
  input  logic [MISS_ENTRIES-1:0] pre_match_n,
  input  logic [MISS_ENTRIES-1:0] fill_started_n,

  // Wait of the merge side, before and after the change
  input  logic                    merge_wait_base,
  output logic                    merge_wait
);

  assign merge_wait = merge_wait_base | |(~pre_match_n & ~fill_started_n);

endmodule
