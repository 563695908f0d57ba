# Stage DEF

# Write a saved stage as DEF, which OpenROAD and the sign-off can read
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/$::env(REPORT_STAGE).def
