# Bank repair after the clock tree

# Hang the SRAMs on the register tree
source $::env(BANK_FLOW_DIR)/scripts/sram_clock_on.tcl

# Stitch the scan chains again in the order of the tree's leaves
source $::env(BANK_FLOW_DIR)/scripts/scan_leaf_stitch.tcl

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(BANK_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move each SRAM's clock buffer up the tree, one branch at a time and at
# most BANK_SRAM_CLOCK_LEVELS, while its inputs keep BANK_SRAM_SETUP_KEEP
# of setup, and give it a cell that drives the macro's 25 fF clock pins
# (50 fF on a register file). On the branch of the registers' leaf, with a
# buffer of the leaf's size, an SRAM took its clock after the registers
# that feed it, on top of its own 50 ps of hold, and its inputs took most
# hold buffers.
set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster $::env(BANK_SRAM_CLOCK_BUFFER)]
proc sram_input_slack { macro } {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && is_clock == 0"] {
    set slack [get_property $pin slack_max]
    if { $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
foreach buffer [$block getInsts] {
  if { ![string match sram_clock_buffer_* [$buffer getName]] } {
    continue
  }
  $buffer swapMaster $sram_buffer_master
  set input [$buffer findITerm A]
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set macro [$iterm getInst]
    }
  }
  for {set level 0} {$level < $::env(BANK_SRAM_CLOCK_LEVELS)} {incr level} {
    set lower [$input getNet]
    set driver ""
    foreach iterm [$lower getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    if { [sram_input_slack $macro] < $::env(BANK_SRAM_SETUP_KEEP) } {
      $input disconnect
      $input connect $lower
      estimate_parasitics -placement
      break
    }
  }
  utl::info FLW 56 [format "%s on %s, %d branches up, %.1f ps of setup at its inputs" \
    [$buffer getName] [[$input getNet] getName] $level [sram_input_slack $macro]]
}

# Repair setup at both corners, with the miss-status loop held to its margin
read_sdc $::env(BANK_T3_MARGIN_SDC)
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(BANK_REPAIR_SETTINGS_TCL)] } {
  source $::env(BANK_REPAIR_SETTINGS_TCL)
}
repair_timing_helper -setup

# Repair hold and count the cells that it adds
set before [llength [$block getInsts]]
repair_timing_helper -hold
set after [llength [$block getInsts]]
utl::info FLW 57 [format "Hold repair after the tree: %d cells added, %.1f%% of %d instances" \
  [expr {$after - $before}] [expr {100.0 * ($after - $before) / $after}] $after]

# Take the margin off again, so that the stage's SDC holds the clock alone
unset_clock_uncertainty -setup [get_pins -hierarchical u_miss_table.*/CLK]
detailed_placement
utl::info FLW 52 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
