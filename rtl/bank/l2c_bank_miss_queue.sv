// Next-level miss sender

module l2c_bank_miss_queue
  import l2c_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [MISS_ENTRIES*4-1:0]      send_pending,
  input  logic [MISS_ENTRIES*LINE_W-1:0] entry_lines,
  output logic [MISS_ENTRIES*4-1:0]      send_clear,
  output logic                           miss_valid,
  input  logic                           miss_ready,
  output logic [LINE_W-1:0]              miss_line,
  output logic [1:0]                     miss_sector,
  output logic [ENTRY_W-1:0]             miss_entry
);

  localparam int E = MISS_ENTRIES;

  logic [E-1:0]       entry_waiting;
  logic [E-1:0]       entry_first;
  logic [3:0]         sectors;
  logic [3:0]         sector_first;
  logic [LINE_W-1:0]  chosen_line;
  logic [ENTRY_W-1:0] chosen_entry;
  logic [1:0]         chosen_sector;
  logic               load;

  // Pick entry and sector
  always_comb begin
    for (int e = 0; e < E; e++) begin
      entry_waiting[e] = |send_pending[4*e +: 4];
    end
  end

  assign entry_first = entry_waiting & ~(entry_waiting - 1'b1);

  always_comb begin
    sectors = '0;
    chosen_line = '0;
    chosen_entry = '0;
    for (int e = 0; e < E; e++) begin
      if (entry_first[e]) begin
        sectors = sectors | send_pending[4*e +: 4];
        chosen_line = chosen_line | entry_lines[LINE_W*e +: LINE_W];
        chosen_entry = chosen_entry | ENTRY_W'(e);
      end
    end
  end

  assign sector_first = sectors & ~(sectors - 1'b1);

  always_comb begin
    chosen_sector = '0;
    for (int s = 0; s < 4; s++) begin
      if (sector_first[s]) begin
        chosen_sector = chosen_sector | 2'(s);
      end
    end
  end

  // Hold until taken
  assign load = |entry_waiting & (~miss_valid | miss_ready);

  always_comb begin
    for (int e = 0; e < E; e++) begin
      send_clear[4*e +: 4] = (load & entry_first[e]) ? sector_first : 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_line <= '0;
      miss_sector <= '0;
      miss_entry <= '0;
    end else if (load) begin
      miss_valid <= 1'b1;
      miss_line <= chosen_line;
      miss_sector <= chosen_sector;
      miss_entry <= chosen_entry;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

endmodule
