# Bank feedthrough pin pairs

# Pairs of the Karaganda-L2C architecture, section Pin alignment: each north
# pin of a copy faces the south pin of the same bit in the copy above, and
# stands at the same x on the same layer
proc bus_bits { fields } {
  set bits {}
  foreach {name width} $fields {
    if { $width == 1 } {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}
set crossbar_map [bus_bits {
  xbar_valid 1 xbar_line 33 xbar_member_valid 4 xbar_member_op 8
  xbar_member_source 32 xbar_member_beat 12 xbar_data 128 xbar_be 16 ack_credit 4
}]
set ack_map [bus_bits {ack_valid 4 ack_source 32 xbar_credit 1 init_done 1}]
set miss_map [bus_bits {
  next_miss_valid 1 next_miss_line 33 next_miss_sector 2 next_miss_entry 4 next_fill_ready 1
}]
set fill_map [bus_bits {
  next_fill_valid 1 next_fill_entry 4 next_fill_beat 3 next_fill_data 128 next_miss_ready 1
}]
set vertical_layers {M3 M5}

# List the pairs as {south north}, bit by bit
proc pair_bits { names template side } {
  set found {}
  set bit 0
  foreach name $names {
    set other [format $template $bit]
    lappend found [expr {$side == "south" ? [list $name $other] : [list $other $name]}]
    incr bit
  }
  return $found
}
set pairs [concat \
  [pair_bits $crossbar_map {ft_north_out[%d]} south] \
  [pair_bits $ack_map {ft_south_in[%d]} south] \
  [pair_bits $miss_map {ft_north_in[%d]} north] \
  [pair_bits $fill_map {ft_south_out[%d]} north]]

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Load the layout
set def_file $::env(CHECK_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
puts "Checking [llength $pairs] pin pairs in $def_file"

# Find a pin's edge, x and layer, or an empty list
proc pin_shape { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    return {}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if { [llength $boxes] != 1 } {
    return [list several 0 ""]
  }
  set box [lindex $boxes 0]
  set die [$block getDieArea]
  set edge inside
  if { [$box yMin] <= [$die yMin] } {
    set edge south
  } elseif { [$box yMax] >= [$die yMax] } {
    set edge north
  }
  return [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
}

# Compare each pair
set matched 0
foreach pair $pairs {
  lassign $pair south_name north_name
  set south [pin_shape $block $south_name]
  set north [pin_shape $block $north_name]
  if { $south == {} || $north == {} } {
    verdict 0 "$south_name / $north_name: [expr {$south == {} ? $south_name : $north_name}] is missing"
    continue
  }
  lassign $south south_edge south_x south_layer
  lassign $north north_edge north_x north_layer
  set problems {}
  if { $south_edge != "south" } {
    lappend problems "$south_name is on the $south_edge edge"
  }
  if { $north_edge != "north" } {
    lappend problems "$north_name is on the $north_edge edge"
  }
  if { $south_x != $north_x } {
    lappend problems [format "x %.3f against %.3f um" [ord::dbu_to_microns $south_x] [ord::dbu_to_microns $north_x]]
  }
  if { $south_layer != $north_layer } {
    lappend problems "$south_layer against $north_layer"
  }
  if { [lsearch -exact $vertical_layers $south_layer] < 0 || [lsearch -exact $vertical_layers $north_layer] < 0 } {
    lappend problems "layers $south_layer and $north_layer (allowed: $vertical_layers)"
  }
  if { [llength $problems] > 0 } {
    verdict 0 "$south_name / $north_name: [join $problems {, }]"
  } else {
    incr matched
  }
}
verdict [expr {$matched == [llength $pairs]}] "$matched of [llength $pairs] pairs at one x on one layer"

if { $failures } {
  puts "Feedthrough pin check: $failures failed"
  exit 1
}
puts "Feedthrough pin check: all passed"
exit 0
