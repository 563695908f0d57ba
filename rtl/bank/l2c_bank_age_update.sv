// Replacement age update

module l2c_bank_age_update
  import l2c_pkg::*;
(
  input  logic [4*WAYS-1:0] ages,
  input  logic [WAY_W-1:0]  used_way,
  output logic [4*WAYS-1:0] updated
);

  logic [3:0] used_age;

  // Age the younger ways
  always_comb begin
    used_age = 4'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (WAY_W'(w) == used_way) begin
        used_age = ages[4*w +: 4];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (WAY_W'(w) == used_way) begin
        updated[4*w +: 4] = 4'd0;
      end else if (ages[4*w +: 4] < used_age) begin
        updated[4*w +: 4] = ages[4*w +: 4] + 4'd1;
      end else begin
        updated[4*w +: 4] = ages[4*w +: 4];
      end
    end
  end

endmodule
