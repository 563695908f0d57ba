# Bank congestion check after global routing

# Read the congestion map that the global route wrote, and stop before
# detailed routing while any gcell overflows, since the router would then
# leave shorts in the crowded rows beside the tag macros
set overflow 0
set places {}
if { [file exists $::global_route_congestion_report] } {
  set map [open $::global_route_congestion_report]
  foreach line [split [read $map] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer] } {
      incr overflow
      dict incr places "$layer y [expr {int($y1 / 20) * 20}]"
    }
  }
  close $map
}
dict for {place count} $places {
  puts "Congestion: $count gcells on $place um"
}
if { $overflow > 0 } {
  utl::error FLW 60 "$overflow gcells overflow after global routing; see $::global_route_congestion_report"
}
puts "Congestion: no overflow after global routing"
