# Abstract and timing views of a finished block

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set cell $::env(VIEW_CELL)
file mkdir $views

# Load one corner's libraries alone, since with several loaded every view
# takes the slow corner's clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the views' constraints, which name no driving cell: its delay at the
# clock port would go into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# Write the model with no source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
puts "Views: wrote $views/${cell}_$corner.lib"

# Write the abstract once, with the first corner
if { $corner == [lindex $::env(VIEW_CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
  puts "Views: wrote $views/$cell.lef"
}
