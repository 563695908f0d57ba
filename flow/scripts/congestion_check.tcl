# Congestion check after global routing

# Read the congestion map that the global route wrote, count the
# overflowing gcells by place, and stop while any overflows
set overflow 0
set places {}
set latest ""
foreach name {congestion_post_recover_power congestion_post_repair_timing congestion_post_repair_design congestion} {
  if { $latest == "" && [file exists $::env(REPORTS_DIR)/$name.rpt] } {
    set latest $::env(REPORTS_DIR)/$name.rpt
  }
}
if { $latest != "" } {
  puts "Congestion: reading $latest"
  set map [open $latest]
  set direction ""
  foreach line [split [read $map] "\n"] {
    regexp {violation type: (\S+) congestion} $line -> direction
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y] } {
      incr overflow
      dict incr places [format "%s, x %d to %d, y %d to %d" $direction \
        [expr {int($x / 10) * 10}] [expr {int($x / 10) * 10 + 10}] [expr {int($y / 20) * 20}] [expr {int($y / 20) * 20 + 20}]]
    }
  }
  close $map
}
dict for {place count} $places {
  puts "Congestion: $count gcells, $place um"
}
if { $overflow > 0 && [info exists ::env(ROUTE_WITH_OVERFLOW)] && $::env(ROUTE_WITH_OVERFLOW) } {
  utl::warn FLW 61 "$overflow gcells overflow after global routing, and the route goes on as asked; see $latest"
} elseif { $overflow > 0 } {
  utl::error FLW 60 "$overflow gcells overflow after global routing; see $latest"
}
puts "Congestion: no overflow after global routing"
