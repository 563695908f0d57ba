# Top power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps of the top's own rows
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Straps over the whole die, partitions included. M7 stays sparse because
# the far banks' buses run on it over the near banks.
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}

# M8 and M9 straps at the deck's widest (2 um) and closest for long straps
# (1 um apart). Two of every three M8 straps are VSS, which evened the two
# rails' drop in the grid study on the routed top-30 (8.4 mV VDD, 7.6 mV
# VSS, against 15.6 and 24.5 mV). The M9 straps keep their centres, on which
# the sign-off's bump points lie.
add_pdn_stripe -grid {core} -layer {M8} -width {2.0} -spacing {1.0} -pitch {9.0} -offset {1.0} -nets {VSS VSS VDD}
add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {1.0}

# Vias. The M6-M7 and M8-M9 arrays are spread to the deck's cut spacing.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# FIFO register files, about 11 mA each at sign-off. A pair of M5 straps
# stands every 1.35 um, one of them over the macro's centre line, where the
# analysis ties each pin. M6 runs at twice the die's density and M7 at four
# times, so that every macro has its own via stacks up to M8.
define_pdn_grid -name {fifo} -voltage_domains {CORE} -macro \
  -cells {fakeregfile_64x64} -halo {0.2 0.2 0.2 0.2} -grid_over_boundary
add_pdn_stripe -grid {fifo} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.35} -offset {1.384}
add_pdn_stripe -grid {fifo} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.513}
add_pdn_stripe -grid {fifo} -layer {M7} -width {0.544} -spacing {0.806} -pitch {2.7} -offset {0.5}
add_pdn_connect -grid {fifo} -layers {M4 M5}
add_pdn_connect -grid {fifo} -layers {M5 M6}
add_pdn_connect -grid {fifo} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {fifo} -layers {M7 M8}

# Partitions: the die's M7 straps land on their M6 straps. The die's grid
# stops 0.6 um short of their long edges, where the rows end anyway, so that
# no M6 strap ends right beside a partition pin on its track: 0.1 um away,
# the router broke the end-of-line rule at the clock pin (run top-34) and at
# a pin of a far copy (run top-35).
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro \
  -cells {l2c_bank} -halo {0.6 0.0 0.6 0.0} -grid_over_boundary
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078}
