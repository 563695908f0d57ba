# Bank clock tree preparation

# Put a buffer back on every data port that the repairs left without a
# buffer or inverter, and keep every port cell from later repairs. Timing
# repair takes port buffers out where a path gains by it, which leaves the
# port's wire on the logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc move_pins { from to } {
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch $kept
  }
}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" || [$bterm getName] == "clk" } {
    continue
  }
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 && [regexp {^(BUF|INV|CKINV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if { !$buffered } {
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$added"]
    set inner [odb::dbNet_create $block "port_buffer_net_$added"]
    move_pins $net $inner
    if { [$bterm getIoType] == "INPUT" } {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 53 "[$bterm getName] had no port buffer; [$buffer getName] added"
    incr added
    set iterms [$net getITerms]
  }
  [[lindex $iterms 0] getInst] setDoNotTouch 1
  incr kept
}
utl::info FLW 54 "$kept port buffers kept, $added of them added"

# Add the spare groups while the placement is still open
source $::env(BANK_FLOW_DIR)/scripts/bank_spares.tcl

# Take the SRAM clock pins off the clock net until the tree is built
source $::env(BANK_FLOW_DIR)/scripts/sram_clock_off.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's mean clock wire, which is nearly three times as resistive
set_wire_rc -clock -layer M5
