# Bank views for the top

# Read the placed bank at one corner only, because with several corners
# loaded the fast view takes the slow clock to output
foreach lib $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Time a bank with its clock tree by that tree, without source latency,
# which the top adds itself
set treed [regexp {^[456]_} [file tail $::env(VIEW_DB)]]
if { $treed } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $treed } {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}
estimate_parasitics -placement

# Write the outline with every used layer blocked, and the timing model
file mkdir $::env(VIEW_DIR)
if { $::env(VIEW_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/l2c_bank.lef
}
write_timing_model -library_name l2c_bank_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/l2c_bank_$::env(VIEW_CORNER).lib
puts "Bank views ($::env(VIEW_CORNER)) written to $::env(VIEW_DIR)"
