// Data-array port registers of one bank

module l2c_port_array
  import l2c_pkg::*;
(
  input  logic                      clk,
  input  logic                      region_reset_n,
  input  logic                      scan_en,

  input  logic                      bank_cmd_valid,
  input  logic [1:0]                bank_cmd_opcode,
  input  logic [SET_W-1:0]          bank_cmd_set,
  input  logic [WAY_W-1:0]          bank_cmd_way,
  input  logic [BEAT_W-1:0]         bank_cmd_beat,
  input  logic                      bank_cmd_write,
  input  logic [DATA_W-1:0]         bank_cmd_data,
  input  logic [BE_W-1:0]           bank_cmd_be,
  input  logic [PORTS-1:0]          bank_cmd_dest_valid,
  input  logic [SOURCE_W*PORTS-1:0] bank_cmd_dest_source,
  input  logic [BEAT_W*PORTS-1:0]   bank_cmd_dest_beat,
  input  logic [TAG_W-1:0]          bank_cmd_tag,
  input  logic [3:0]                bank_cmd_sectors,
  output logic                      bank_cmd_credit,
  output logic                      bank_evict_done,

  output logic                      cmd_valid,
  output logic [1:0]                cmd_opcode,
  output logic [SET_W-1:0]          cmd_set,
  output logic [WAY_W-1:0]          cmd_way,
  output logic [BEAT_W-1:0]         cmd_beat,
  output logic                      cmd_write,
  output logic [DATA_W-1:0]         cmd_data,
  output logic [BE_W-1:0]           cmd_be,
  output logic [PORTS-1:0]          cmd_dest_valid,
  output logic [SOURCE_W*PORTS-1:0] cmd_dest_source,
  output logic [BEAT_W*PORTS-1:0]   cmd_dest_beat,
  output logic [TAG_W-1:0]          cmd_tag,
  output logic [3:0]                cmd_sectors,
  input  logic                      cmd_credit,
  input  logic                      evict_done
);

  // Last reset stage, in the outer strip
  logic reset_n;

  l2c_port_reset_stage u_reset (
    .clk(clk),
    .reset_in_n(region_reset_n),
    .reset_n(reset_n)
  );

  logic command_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= bank_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_cmd_credit <= 1'b0;
      bank_evict_done <= 1'b0;
    end else begin
      bank_cmd_credit <= cmd_credit;
      bank_evict_done <= evict_done;
    end
  end

  // Reset the write flag and the destination valids, so that no qualifier
  // of a command is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_write <= 1'b0;
      cmd_dest_valid <= '0;
    end else if (bank_cmd_valid) begin
      cmd_write <= bank_cmd_write;
      cmd_dest_valid <= bank_cmd_dest_valid;
    end
  end

  l2c_clock_gate u_command_gate (
    .clk(clk),
    .enable(bank_cmd_valid),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_opcode <= bank_cmd_opcode;
    cmd_set <= bank_cmd_set;
    cmd_way <= bank_cmd_way;
    cmd_beat <= bank_cmd_beat;
    cmd_data <= bank_cmd_data;
    cmd_be <= bank_cmd_be;
    cmd_dest_source <= bank_cmd_dest_source;
    cmd_dest_beat <= bank_cmd_dest_beat;
    cmd_tag <= bank_cmd_tag;
    cmd_sectors <= bank_cmd_sectors;
  end

endmodule
