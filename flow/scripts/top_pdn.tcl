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
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.4} -pitch {6.0} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {1.4} -pitch {6.0} -offset {1.0}

# Vias. The M6-M7 and M8-M9 arrays are spread to the deck's cut spacing.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# FIFO register files: M5 straps over their M4 rails
define_pdn_grid -name {fifo} -voltage_domains {CORE} -macro \
  -cells {fakeregfile_64x64} -halo {0.2 0.2 0.2 0.2} -grid_over_boundary
add_pdn_stripe -grid {fifo} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.6}
add_pdn_connect -grid {fifo} -layers {M4 M5}
add_pdn_connect -grid {fifo} -layers {M5 M6}

# Partitions: the die's M7 straps land on their M6 straps
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro \
  -cells {l2c_bank} -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078}
