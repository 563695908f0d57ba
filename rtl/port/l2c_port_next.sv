// Next-level port registers of one bank

module l2c_port_next
  import l2c_pkg::*;
(
  input  logic              clk,
  input  logic              region_reset_n,
  input  logic              scan_en,
  input  logic              open,

  input  logic              bank_miss_valid,
  output logic              bank_miss_ready,
  input  logic [LINE_W-1:0] bank_miss_line,
  input  logic [1:0]        bank_miss_sector,
  input  logic [ENTRY_W-1:0] bank_miss_entry,
  output logic              bank_fill_valid,
  input  logic              bank_fill_ready,
  output logic [ENTRY_W-1:0] bank_fill_entry,
  output logic [BEAT_W-1:0] bank_fill_beat,
  output logic [DATA_W-1:0] bank_fill_data,

  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [LINE_W-1:0] miss_line,
  output logic [1:0]        miss_sector,
  output logic [ENTRY_W-1:0] miss_entry,
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic [BEAT_W-1:0] fill_beat,
  input  logic [DATA_W-1:0] fill_data
);

  // Last reset stage, beside the slice
  logic reset_n;

  l2c_port_reset_stage u_reset (
    .clk(clk),
    .reset_in_n(region_reset_n),
    .reset_n(reset_n)
  );

  localparam int MISS_W = LINE_W + 2 + ENTRY_W;
  localparam int FILL_W = ENTRY_W + BEAT_W + DATA_W;

  // Misses toward the next level
  l2c_port_skid #(
    .WIDTH(MISS_W)
  ) u_miss (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .open(1'b1),
    .in_valid(bank_miss_valid),
    .in_ready(bank_miss_ready),
    .in_data({bank_miss_line, bank_miss_sector, bank_miss_entry}),
    .out_valid(miss_valid),
    .out_ready(miss_ready),
    .out_data({miss_line, miss_sector, miss_entry})
  );

  // Fill beats toward the bank, refused until the walk has ended
  l2c_port_skid #(
    .WIDTH(FILL_W)
  ) u_fill (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .open(open),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data({fill_entry, fill_beat, fill_data}),
    .out_valid(bank_fill_valid),
    .out_ready(bank_fill_ready),
    .out_data({bank_fill_entry, bank_fill_beat, bank_fill_data})
  );

endmodule
