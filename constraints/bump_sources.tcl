# Bump feed points of the top level

# Bumps
set bump_pitch 40.0
set pad_size 16.0
set strap_layer M9

# Read the centres of the M9 supply pins from the top's DEF
set def_file [lindex $argv 0]
set channel [open $def_file]
set text [read $channel]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units

# Read the die from the DEF
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
  error "no DIEAREA in $def_file"
}
set die_width [expr {($die_x1 - $die_x0) / double($units)}]
set die_height [expr {($die_y1 - $die_y0) / double($units)}]
set pins [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
foreach rail {VDD VSS} {
  set straps($rail) {}
}
foreach entry [split $pins ";"] {
  if {![regexp {^\s*- (\S+) \+ NET (VDD|VSS) } $entry -> name rail]} continue
  if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> origin_x origin_y]} {
    error "supply pin $name is not placed upright"
  }
  foreach {-> x0 x1} [regexp -all -inline "LAYER $strap_layer \\( (-?\\d+) -?\\d+ \\) \\( (-?\\d+) -?\\d+ \\)" $entry] {
    lappend straps($rail) [expr {($origin_x + ($x0 + $x1) / 2.0) / $units}]
  }
}

# Centre the bump columns across the die, and offset the VSS rows by half a
# pitch. Offset in x as well, VSS kept only two columns on a die 120 um wide,
# and the FIFO files along the long edges drew their ground current 20 to
# 35 um along M8 (3.59% of drop in run top-30).
set first_x(VDD) [expr {fmod($die_width / 2.0, $bump_pitch)}]
set first_y(VDD) [expr {$bump_pitch / 4.0}]
set first_x(VSS) $first_x(VDD)
set first_y(VSS) [expr {$first_y(VDD) + $bump_pitch / 2.0}]

proc points {rail} {
  global die_width die_height bump_pitch pad_size straps first_x first_y strap_layer
  set half [expr {$pad_size / 2.0}]
  set found {}
  for {set y $first_y($rail)} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x($rail)} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {

      # Feed every strap of the rail under the pad at three points
      foreach centre [lsort -real $straps($rail)] {
        if {abs($centre - $x) > $half} continue
        foreach step {-6.0 0.0 6.0} {
          lappend found [format {["%s", %.3f, %.2f]} $strap_layer $centre [expr {$y + $step}]]
        }
      }
    }
  }
  if {![llength $found]} {
    error "no $strap_layer strap of $rail lies under a bump"
  }
  return $found
}

# Print the table for the sign-off configuration
puts "\[power\]"
foreach rail {VDD VSS} {
  set found [points $rail]
  puts stderr "$rail: [llength $straps($rail)] straps, [llength $found] feed points"
  puts "sources.$rail = \["
  puts "  [join $found ",\n  "],"
  puts "\]"
}
