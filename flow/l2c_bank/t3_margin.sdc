# Bank miss-status loop margin

# Time paths into the miss-status table's registers with 180 ps of setup
# uncertainty in place of the clock's 30 ps. These registers close the
# one-cycle T3 loop, which must keep 150 ps of slack for the respin's
# partition change. Synthesis and placement repair read this file; the
# reports and sign-off time the loop against the clock alone.
set_clock_uncertainty -setup 180 [get_pins -hierarchical u_miss_table.*/CLK]
