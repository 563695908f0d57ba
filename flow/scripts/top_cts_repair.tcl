# Top repair after the clock tree

# Hang the FIFO macros on the register tree
source [file join [file dirname [info script]] sram_clock_on.tcl]

# Put each FIFO clock buffer into the region beside its macro at once.
# Without a group the legalizer moved all twelve into the spine above the
# south region, up to 100 um from their macros, which clocked the FIFOs
# 140 ps after the registers that write them at FF in run top-26.
source [file join [file dirname [info script]] top_region_join.tcl]

# Give each region branch the stages that meet the partitions' registers
source [file join [file dirname [info script]] top_wire_rc.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source [file join [file dirname [info script]] top_wire_rc.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners. The buffer limit stays off, so
# that the stage report counts every hold buffer that the tree leaves the
# repair to add.
set_dont_use $::env(DONT_USE_CELLS)
# The kit's delay cells, which the bar on fractional drives leaves out,
# serve hold repair where a run names them
if { [info exists ::env(TOP_HOLD_DELAY_CELLS)] && $::env(TOP_HOLD_DELAY_CELLS) != "" } {
  unset_dont_use $::env(TOP_HOLD_DELAY_CELLS)
  utl::info FLW 83 "Hold repair may use $::env(TOP_HOLD_DELAY_CELLS)"
}
proc ::top_cell_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend nets [$net getName]
    }
  }
  return [lsort $nets]
}
set ::top_repair_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::top_repair_before [$inst getName] [top_cell_nets $inst]
}
# Buffer each input port that meets logic, ahead of the repair, which then
# sizes the buffers with the paths behind them. Most port registers take
# their data through an enable gate (AO32), and 361 inputs met such a gate
# with no buffer between in run top-37, which sign-off counts as
# unbuffered. Added after the repair, the buffers left the AHB-Lite inputs
# 29.5 ps short at SS, and a second setup repair undid the partitions'
# reset stages (run top-39).
proc ::top_port_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if { ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set direct 1
      }
    }
    if { $direct } {
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set place [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
      insert_buffer -net [$net getName] -buffer_cell $::env(TOP_PORT_BUFFER) -buffer_name port_buffer -location $place
      incr count
    }
  }
  return $count
}
utl::info FLW 80 "Port buffers: [top_port_buffers] inputs buffered with $::env(TOP_PORT_BUFFER)"

if { [catch {repair_timing_helper -max_buffer_percent 100} message] } {
  utl::warn FLW 74 "Repair after the tree stopped: $message"
}

# Buffer again the inputs whose buffer the repair removed
utl::info FLW 81 "Port buffers after the repair: [top_port_buffers] more"

# Drive the far loads of each partition's last reset stage from a buffer
# beside it. The stage stands in its fence in the spine, and its scan link
# can run 270 um from there into a strip, which its own output drove at
# 0.36 ns of slew at SS (run top-39).
set link_buffers 0
foreach stage [get_cells g_bank_link*.u_bank_reset.*] {
  set db_stage [[ord::get_db_block] findInst [get_full_name $stage]]
  lassign [$db_stage getLocation] stage_x stage_y
  foreach output [get_pins -of_objects $stage -filter "direction == output"] {
    set far {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_inst [[ord::get_db_block] findInst [get_full_name [get_property $load instance]]]
      if { $load_inst == "NULL" } {
        continue
      }
      lassign [$load_inst getLocation] x y
      if { abs($x - $stage_x) + abs($y - $stage_y) > [ord::microns_to_dbu 30.0] } {
        lappend far $load
      }
    }
    if { [llength $far] > 0 } {
      insert_buffer -load_pins $far -buffer_cell $::env(TOP_LINK_BUFFER) -buffer_name reset_link_buffer \
        -location [list [ord::dbu_to_microns $stage_x] [ord::dbu_to_microns $stage_y]]
      incr link_buffers
    }
  }
}
utl::info FLW 82 "Reset stages: $link_buffers far loads driven from a buffer beside the stage"

# Move the new cells beside their pins, keep them in the regions they stand
# in, then legalize
source [file join [file dirname [info script]] top_repair_places.tcl]
source [file join [file dirname [info script]] top_region_join.tcl]
if { [catch {detailed_placement} message] } {
  utl::warn FLW 75 "Legalizing after the repair left cells without a place: $message"
}
if { [catch {check_placement -verbose} message] } {
  utl::warn FLW 52 "Placement violations after repair: $message"
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
