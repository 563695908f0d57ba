# Bank synthesis margins

# Build paths into the miss-status table's registers with 180 ps of extra
# setup margin, so that at least 150 ps stay after placement. These close the
# one-cycle T3 loop, which keeps that slack for the respin's partition change.
# Layout and sign-off time the loop without this margin.
set_clock_uncertainty -setup 180 [get_pins -hierarchical u_miss_table.*/CLK]
