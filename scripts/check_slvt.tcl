# Super-low threshold share check

# Usage: tclsh check_slvt.tcl LEVEL FILE, FILE a DEF or a gate netlist.
# Fill, decap and tap cells are not counted, nor macros and partitions.
set slvt_share_max 0.35

lassign $argv level path
if { $path eq "" || ![file readable $path] || [file size $path] == 0 } {
  puts "check_slvt: FAIL $level: missing file $path"
  exit 1
}
puts "check_slvt: counting the cells of $level in $path"

# Count each threshold flavour by the cell name's suffix
set counts [dict create R 0 L 0 SL 0]
set physical 0
set handle [open $path]
while { [gets $handle line] >= 0 } {
  if { ![regexp {^\s*-?\s*(?:\S+\s+)?([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s} $line -> cell flavour] } {
    continue
  }
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $cell] } {
    incr physical
    continue
  }
  dict incr counts $flavour
}
close $handle

set total [tcl::mathop::+ {*}[dict values $counts]]
if { $total == 0 } {
  puts "check_slvt: FAIL $level: no standard cells found in $path"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "check_slvt: %d cells (%d RVT, %d LVT, %d SLVT), %d fill, decap and tap cells left out" \
        $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical]
set text [format "%s SLVT %.1f%% of cells (at most %.0f%%)" $level [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if { $share > $slvt_share_max } {
  puts "check_slvt: FAIL $text"
  exit 1
}
puts "check_slvt: PASS $text"
