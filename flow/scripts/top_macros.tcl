# Top macro placement

set block [ord::get_db_block]

# Collect the instances of one master, in instance-name order
proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc width_of { block name } {
  return [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
}

proc height_of { block name } {
  return [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
}

# Partitions: bank0 and bank1 in the west column, bank2 and bank3 in the
# east column. The west copies are mirrored about the vertical axis so that
# every data-array edge faces the die edge. The near banks start at the top
# of the south region on a row boundary, and each far bank stands the middle
# channel above its near bank, in the same orientation, so that the
# feedthrough pins of the two meet straight across the channel.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strip_west $::env(TOP_STRIP_WIDTH)
set spine $::env(TOP_SPINE_WIDTH)
set south_top $::env(TOP_SOUTH_HEIGHT)
set channel $::env(TOP_CHANNEL_HEIGHT)

set banks [macros_of $block l2c_bank]
if { [llength $banks] != 4 } {
  error "expected four l2c_bank instances, found [llength $banks]"
}
set bank_width [width_of $block [lindex $banks 0]]
set bank_height [height_of $block [lindex $banks 0]]
set west_x $strip_west
set east_x [expr {$west_x + $bank_width + $spine}]
set near_y $south_top
set far_y [expr {$near_y + $bank_height + $channel}]

# Put a mirrored copy's pins of one layer on that layer's tracks, the
# layer that holds most of its pins
proc place_on_layer_tracks { block name x y orientation } {
  set inst [$block findInst $name]
  set counts [dict create]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend counts [[$box getTechLayer] getName] $box
      }
    }
  }
  set layer ""
  dict for {name boxes} $counts {
    if { [[[ord::get_db_tech] findLayer $name] getDirection] == "VERTICAL"
         && ($layer == "" || [llength $boxes] > [llength [dict get $counts $layer]]) } {
      set layer $name
    }
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin lines step
  set box [lindex [dict get $counts $layer] 0]
  set width [[$inst getMaster] getWidth]
  set centre [expr {$orientation == "MY" ? $width - ([$box xMin] + [$box xMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set at [expr {[ord::microns_to_dbu $x] + $centre}]
  set shift [expr {($step - ($at - $origin) % $step) % $step}]
  $inst setLocation [expr {[ord::microns_to_dbu $x] + $shift}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $layer
}

# place_macro puts each one's pins on the routing tracks, so that the
# router finds a way into every pin. Where a mirrored copy has vertical
# pins on two layers whose tracks cannot both meet them, it is placed with
# the pins of its busiest vertical layer on the tracks instead, with a
# warning. The east column goes first, and a west copy then takes the
# height of its east neighbour, where the tracks of the horizontal pins lie.
foreach name [concat [lrange $banks 2 3] [lrange $banks 0 1]] location [list \
    [list $east_x $near_y R0] \
    [list $east_x $far_y R0] \
    [list $west_x $near_y MY] \
    [list $west_x $far_y MY]] {
  lassign $location x y orientation
  if { $orientation == "MY" } {
    set neighbour [lindex $banks [expr {[lsearch $banks $name] + 2}]]
    set y [ord::dbu_to_microns [lindex [[$block findInst $neighbour] getLocation] 1]]
  }
  if { [catch {place_macro -macro_name $name -location [list $x $y] -orientation $orientation} message] } {
    set layer [place_on_layer_tracks $block $name $x $y $orientation]
    utl::warn FLW 77 "$name: $message; placed with its $layer pins on the tracks"
  }
  puts "Partition $name at $x $y $orientation"
}

# Snapping to the tracks can widen the spine past its 10 um: step the east
# column west by a track until it fits
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
for {set step 0} {$step < 4} {incr step} {
  set west_edge 0
  set east_edge 1e9
  foreach name $banks {
    set box [[$block findInst $name] getBBox]
    if { [$box xMin] < [[$block getDieArea] xMax] / 2 } {
      set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
    } else {
      set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
    }
  }
  if { $east_edge - $west_edge <= $spine } {
    break
  }
  set east_x [expr {$east_x - $pitch}]
  foreach name [lrange $banks 2 3] y [list $near_y $far_y] {
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}
puts [format "Spine between the partitions: %.3f um" [expr {$east_edge - $west_edge}]]

# Check that each far partition stands exactly above its near one
foreach {near far} $banks {
  set near_inst [$block findInst $near]
  set far_inst [$block findInst $far]
  if { [lindex [$near_inst getLocation] 0] != [lindex [$far_inst getLocation] 0]
       || [$near_inst getOrient] != [$far_inst getOrient] } {
    error "$far does not stand straight above $near"
  }
  puts [format "Column %s under %s at x %.3f, %s" $near $far \
    [ord::dbu_to_microns [lindex [$near_inst getLocation] 0]] [$near_inst getOrient]]
}

# Ingress FIFOs: three register files a port, in a quarter of the width
# each. The two data files stand back to back with their pins outward, just
# above the port registers. The header file sits above them with its pins
# to the west, under the coalescer.
set fifos [macros_of $block fakeregfile_64x64]
if { [llength $fifos] != 12 } {
  error "expected twelve fakeregfile_64x64 instances, found [llength $fifos]"
}
set fifo_width [width_of $block [lindex $fifos 0]]
set fifo_height [height_of $block [lindex $fifos 0]]
set column [expr {$die_width / 4}]
set data_y 13.5
set header_y [expr {$data_y + $fifo_height + 6.48}]

for { set port 0 } { $port < 4 } { incr port } {
  set files [lrange $fifos [expr {3 * $port}] [expr {3 * $port + 2}]]
  set header [lsearch -inline -glob $files *header*]
  if { $header == "" } {
    set header [lindex $files 0]
  }
  lassign [lsearch -all -inline -exact -not $files $header] west_file east_file
  set pair_x [expr {$port * $column + ($column - 2 * $fifo_width) / 2}]
  set pair_x [expr {round($pair_x / 0.054) * 0.054}]
  place_macro -macro_name $west_file -location [list $pair_x $data_y] -orientation R0
  place_macro -macro_name $east_file -location [list [expr {$pair_x + $fifo_width}] $data_y] \
    -orientation MY
  set header_x [expr {$pair_x + $fifo_width / 2}]
  place_macro -macro_name $header -location [list $header_x $header_y] -orientation R0
  puts [format "Port %d FIFOs: %s and %s at %.3f %.2f, %s at %.3f %.2f" $port $west_file $east_file $pair_x $data_y $header $header_x $header_y]

  # Keep 1 um along each pin edge free of the placer's cells so the router
  # reaches the M4 pins. The blockage is soft because the row end taps stand
  # there.
  set pair_right [expr {$pair_x + 2 * $fifo_width}]
  create_blockage -region [list [expr {$pair_x - 1.0}] $data_y $pair_x [expr {$data_y + $fifo_height}]] -soft
  create_blockage -region [list $pair_right $data_y [expr {$pair_right + 1.0}] [expr {$data_y + $fifo_height}]] -soft
  create_blockage -region [list [expr {$header_x - 1.0}] $header_y $header_x [expr {$header_y + $fifo_height}]] -soft
}
