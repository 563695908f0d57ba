# Scan stitching in clock-leaf order

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set clock_net [[$block findBTerm clk] getNet]

# Walk the clock tree depth first and list its leaf nets, each with its
# scan flops. Children are visited from south to north by the mean height
# of their flops, so that neighbouring leaves share the lowest branch and
# stand close together.
proc tree_walk { net depth } {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend flops $inst
    } elseif { [regexp {^(BUF|CKINV|INV|ICG)} $master] && $depth < 64 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend children [tree_walk [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set sum 0.0
  set count [llength $flops]
  foreach flop $flops {
    set sum [expr {$sum + [[$flop getBBox] yMin]}]
  }
  foreach child $children {
    lassign $child child_sum child_count
    set sum [expr {$sum + $child_sum}]
    incr count $child_count
  }
  set keyed {}
  foreach child $children {
    lappend keyed [list [expr {[lindex $child 1] ? [lindex $child 0] / [lindex $child 1] : 0}] $child]
  }
  set leaves {}
  if { [llength $flops] } {
    lappend leaves [list $net $flops]
  }
  foreach child [lsort -real -index 0 $keyed] {
    set leaves [concat $leaves [lindex $child 1 2]]
  }
  return [list $sum $count $leaves]
}
set leaves [lindex [tree_walk $clock_net 0] 2]

# Order the flops of each leaf by nearest neighbour, starting next to the
# last flop of the leaf before
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ordered {}
set seen [dict create]
lassign [center [lindex $leaves 0 1 0]] last_x last_y
set leaf_index 0
foreach leaf $leaves {
  set left {}
  foreach flop [lindex $leaf 1] {
    lappend left [concat [list $flop] [center $flop]]
  }
  while { [llength $left] } {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $last_x) + abs([lindex $entry 2] - $last_y)}]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop last_x last_y
    set left [lreplace $left $best $best]
    lappend ordered [list $flop $leaf_index]
    dict set seen [$flop getName] 1
  }
  incr leaf_index
}

# Every scan flop must sit on a leaf of the tree
set total 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr total
    if { ![dict exists $seen [$inst getName]] } {
      utl::error FLW 60 "[$inst getName] is on no leaf of the clock tree"
    }
  }
}
if { $total < $chain_count } {
  utl::error FLW 61 "$total scan flops for $chain_count chains"
}

# Take every SI pin off its net, and drop the nets that only the old links
# used
set dropped 0
foreach entry $ordered {
  set si [[lindex $entry 0] findITerm SI]
  set net [$si getNet]
  if { $net == "NULL" } {
    continue
  }
  $si disconnect
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [string match *_scan_qn [$net getName]] } {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
    incr dropped
  }
}

# Find the ends of a chain: the net behind the scan_in port buffer, and the
# pin that drives scan_out (the port buffer's input, or the port itself)
proc port_buffer { bterm side } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal] == ($side == "input") } {
      return $inst
    }
  }
  return ""
}
proc chain_head { block chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 62 "no port scan_in\[$chain\]"
  }
  set buffer [port_buffer $bterm input]
  if { $buffer != "" } {
    return [[$buffer findITerm Y] getNet]
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $net
  }
  return $net
}
proc chain_tail { block chain } {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 63 "no port scan_out\[$chain\]"
  }
  set buffer [port_buffer $bterm output]
  if { $buffer == "" } {
    return [list port $bterm]
  }
  return [list pin [$buffer findITerm A]]
}

# Free the tail pins, and remove the old chains' closing inverters
proc connect_kept { tail net } {
  lassign $tail kind pin
  if { $kind == "port" } {
    if { [$pin getNet] != "NULL" } {
      $pin disconnect
    }
    if { $net != "NULL" } {
      $pin connect $net
    }
    return
  }
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$pin getNet] != "NULL" } {
    $pin disconnect
  }
  if { $net != "NULL" } {
    $pin connect $net
  }
  $inst setDoNotTouch $kept
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  connect_kept [chain_tail $block $chain] NULL
}
# Repair may have taken an old closing inverter as a driver of functional
# logic, so one whose output still has loads stays where it is.
set kept_inverters 0
foreach inst [$block getInsts] {
  if { [string match scan_out_inverter_* [$inst getName]] || [string match scan_leaf_inverter_* [$inst getName]] } {
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      incr kept_inverters
      continue
    }
    odb::dbInst_destroy $inst
    if { $output != "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
}
if { $kept_inverters > 0 } {
  utl::info FLW 65 "Scan restitch: $kept_inverters closing inverters kept, since functional logic reads them"
}

# Cut the order into chains of equal length, the first ones one flop
# longer where the count does not divide. Chains run from south to north,
# in the order of their scan_in pins.
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pins [list $chain [$box yMin]]
}
set chain_order {}
foreach pin [lsort -integer -index 1 $pins] {
  lappend chain_order [lindex $pin 0]
}
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set inverter_master [[ord::get_db] findMaster $::env(SCAN_INVERTER)]

# Stitch each chain: scan_in to the first SI, each QN to the next SI, the
# last QN to scan_out. A chain of odd length ends in an inverter, so that
# every chain passes its data unchanged.
set start 0
set report {}
set shared 0
set links 0
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $chain_order $band]
  set length [expr {$base + ($band < $longer ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set previous [chain_head $block $chain]
  set previous_leaf -1
  foreach member $members {
    lassign $member inst leaf
    [$inst findITerm SI] connect $previous
    if { $previous_leaf >= 0 } {
      incr links
      if { $leaf == $previous_leaf } {
        incr shared
      }
    }
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }
  if { $length % 2 } {
    set last [lindex $members end 0]
    set inverter [odb::dbInst_create $block $inverter_master "scan_leaf_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_leaf_inverted_$chain"]
    [$inverter findITerm Y] connect $previous
    set box [$last getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
  }
  connect_kept [chain_tail $block $chain] $previous
  lappend report [format "chain %d: %d flops, first %s, last %s%s" $chain $length \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName] [expr {$length % 2 ? ", inverter at the end" : ""}]]
  set start [expr {$start + $length}]
}

# Tie the new inverters to the supplies by the grid's connection rules
global_connect

foreach line $report {
  puts "Scan $line"
}
utl::info FLW 64 [format "Scan restitch: %d flops on %d leaves in %d chains, %d of %d links inside a leaf (%.1f%%), %d old link nets removed" \
  $total [llength $leaves] $chain_count $shared $links [expr {100.0 * $shared / max(1, $links)}] $dropped]
