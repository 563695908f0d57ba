// Set walk after reset

module l2c_bank_walk
  import l2c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             walk_active,
  output logic [SET_W-1:0] walk_set,
  output logic             init_done
);

  logic             walking;
  logic [SET_W-1:0] set_count;

  // Walk the sets once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      set_count <= '0;
      init_done <= 1'b0;
    end else if (walking) begin
      set_count <= set_count + 1'b1;
      if (set_count == SET_W'(SETS - 1)) begin
        walking <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign walk_active = walking;
  assign walk_set = set_count;

endmodule
