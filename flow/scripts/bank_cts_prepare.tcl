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

# Split each clock gate's registers into compact groups and give every
# group a copy of the gate beside it. With one gate for a few hundred
# registers across the partition, the tree under the gate took most of the
# insertion delay, and the gate saw the clock that much before its
# registers, which the enable paths from the ports could not afford.
set gate_group_size $::env(BANK_CLOCK_GATE_FLOPS)
proc split_group { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set groups [expr {int(ceil(double([llength $sinks]) / $size))}]
  set half [expr {($groups / 2) * $size}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] [split_group [lrange $sorted $half end] $size]]
}
set gate_master [[ord::get_db] findMaster $::env(BANK_CLOCK_GATE_CELL)]
set gate_copies 0
set gates 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }

  # Give every gate the cell that drives its group
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  $gate setDoNotTouch $kept

  # Collect the gate's registers with their centers
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  incr gates
  set copy 0
  foreach group [split_group $sinks $gate_group_size] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group] - [[$gate getMaster] getWidth] / 2}]
    set y [expr {$sum_y / [llength $group]}]
    set y [expr {$y - ($y - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # The first group keeps the gate itself, moved to its middle
    if { $copy == 0 } {
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      $gate setDoNotTouch $kept
      incr copy
      continue
    }

    # Add a copy of the gate for every other group, beside its registers
    set twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set twin_net [odb::dbNet_create $block "[$gated_net getName]_copy_$copy"]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr copy
    incr gate_copies
  }
}

# Buffer the enables again and legalize the gates
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
utl::info FLW 55 "$gates clock gates, $gate_copies copies added for groups of at most $gate_group_size registers"

# Add the spare groups while the placement is still open
source $::env(BANK_FLOW_DIR)/scripts/bank_spares.tcl

# Take the SRAM clock pins off the clock net until the tree is built
source $::env(BANK_FLOW_DIR)/scripts/sram_clock_off.tcl

# Build the tree from SLVT buffers, since the platform's pick of RVT
# buffers gave about 100 ps more insertion delay at the slow corner
set_cts_config -buf_list $::env(BANK_CLOCK_BUFFERS)

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's mean clock wire, which is nearly three times as resistive
set_wire_rc -clock -layer M5
