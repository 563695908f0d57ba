# Layer range of the top's crossing nets

# Every signal net whose pins lie more than a partition's width apart along
# the die runs on M6 and M7 (pin access aside), where the partitions leave
# the top its tracks. The router keeps to the range as far as it can, and
# nets behind later buffers take it over.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 120.0]
set crossing {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $low == "" || $y < $low } { set low $y }
    if { $high == "" || $y > $high } { set high $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $low == "" || $y < $low } { set low $y }
    if { $high == "" || $y > $high } { set high $y }
  }
  if { $low != "" && $high - $low > $reach } {
    lappend crossing [$net getName]
  }
}
if { [llength $crossing] > 0 } {
  set_net_routing -layers M6-M7 [get_nets $crossing]
}
puts "Crossing nets on M6 and M7: [llength $crossing]"
