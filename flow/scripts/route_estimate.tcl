# Route estimate of a placement

# Route the placed stage globally, before any clock tree, to see where the
# floorplan runs short of tracks and what the wires do to setup
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt

# Time on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap} -digits 1 \
  > $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_routed_setup.rpt
