# Bank stage gate faults

# Name a port that does not exist
set_input_delay 100 -clock clk [get_ports xbar_missing*]

# Drop the output budget of one port, which leaves it unconstrained
unset_output_delay -clock clk [get_ports array_cmd_valid]
