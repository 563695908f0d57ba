# Scan stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Place once without pins if the flow skipped it, because the chain order
# needs locations
set placed 0
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] == "CORE" } {
    incr placed
    break
  }
}
if { !$placed } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Collect the scan flops with their centers
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 10 "$total scan flops for $chain_count chains"
}

# Order them in bands of ten rows, snaking east and west, so each chain
# covers a compact band of the partition
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set row_band [expr {$y / $band}]
  set along [expr {$row_band % 2 ? -$x : $x}]
  lappend keyed [list $row_band $along $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# Cut the order into chains of even length where the count allows, since
# each stage inverts through QN. A chain of odd length ends in an inverter,
# so that every chain passes its data unchanged.
set base [expr {($total / $chain_count) & ~1}]
set lengths [lrepeat $chain_count $base]
set left [expr {$total - $base * $chain_count}]
set index 0
while { $left > 0 } {
  set step [expr {$left >= 2 ? 2 : 1}]
  lset lengths $index [expr {[lindex $lengths $index] + $step}]
  set left [expr {$left - $step}]
  set index [expr {($index + 1) % $chain_count}]
}

# Find a port's net, making one if the port has none
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 11 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free a scan output from whatever drove it in the RTL (a tie cell)
proc free_output { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set alone [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
    if { [string match TIE* [[$inst getMaster] getName]] && $alone } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Stitch: scan_in[i] to the first SI, each QN to the next SI, the last QN to
# scan_out[i]
set start 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 2]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  free_output $block "scan_out\[$chain\]"
  if { $length % 2 } {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_INVERTER)] "scan_out_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $previous
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  lappend report "chain $chain: $length flops[expr {$length % 2 ? ", inverter at the end" : ""}]"
  set start [expr {$start + $length}]
}
# Tie the new inverters to the supplies by the grid's connection rules
global_connect

foreach line $report {
  puts "Scan $line"
}
puts "Scan stitch: $total flops in $chain_count chains"
