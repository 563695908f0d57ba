// Top respin logic for spare cells

module port_atomic_alone_gates (
  // CTRL write and the spare flop that holds bit 1
  input  logic       store_ctrl,
  input  logic       write_bit,
  input  logic       reset_n,
  input  logic       atomic_alone_n,
  output logic       atomic_alone_d,

  // Read data bit 1 on the address and held sides
  input  logic       address_ctrl,
  input  logic       address_bit,
  input  logic       held_ctrl,
  input  logic       held_bit,
  output logic       address_bit_new,
  output logic       held_bit_new,

  // Atomic heads of ports 1 to 3 as the join rule reads them
  input  logic [3:1] is_atomic,
  output logic [3:1] atomic_joinable
);

  logic atomic_alone_next;

  // Next state: write select, then reset
  assign atomic_alone_next = store_ctrl ? write_bit : ~atomic_alone_n;
  assign atomic_alone_d = reset_n & atomic_alone_next;

  // Read data
  assign address_bit_new = address_bit | (address_ctrl & atomic_alone_next);
  assign held_bit_new = held_bit | (held_ctrl & ~atomic_alone_n);

  // Join mask
  assign atomic_joinable = is_atomic & {3{atomic_alone_n}};

endmodule
