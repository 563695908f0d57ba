# Bank placement repair

# Hold the miss-status loop to its margin while repairing. The margin stays
# out of the stage's SDC, so later stages and reports see the clock alone.
read_sdc $::env(BANK_T3_MARGIN_SDC)

# Repair setup on the legal placement, then legalize the changes. This stage
# sets no dont-use list of its own, so the platform's is applied first.
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(BANK_REPAIR_SETTINGS_TCL)] } {
  source $::env(BANK_REPAIR_SETTINGS_TCL)
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 30 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
