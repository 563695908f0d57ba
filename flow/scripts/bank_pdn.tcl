# Bank power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps, with the partition's supply pins on M6
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
# One more M5 pair at the east end of the rows beside the tag SRAMs. Those
# rows end in the SRAMs' 2 um halo at 15.66 um, where the strap of 16.5 um
# stands, so they were fed from 11.1 um alone, and a clock buffer at 15.1 um
# dropped 0.42% of the supply at sign-off (bank-35), against the 0.4% limit.
# Over the register files the pair runs between two straps of the grid.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {15.300} -number_of_straps 1
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Macro grid: denser M5 straps over each tag SRAM's M4 rails, tied up to
# the M6 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -cells {fakeram7_64x256} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.35}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}

# Register file grid: M5 straps of nearly twice the width at half the
# pitch. Over the tags' grid the register files dropped 0.64% of the supply
# at sign-off, against the partition's 0.4%, and 0.49% with narrow straps.
define_pdn_grid -name {regfile} -voltage_domains {CORE} -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid {regfile} -layer {M5} -width {0.216} -spacing {0.072} -pitch {1.35} -offset {0.675}
add_pdn_connect -grid {regfile} -layers {M4 M5}
add_pdn_connect -grid {regfile} -layers {M5 M6}
