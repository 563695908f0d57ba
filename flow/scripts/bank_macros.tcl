# Bank macro column

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

# Collect the macros of one master, in instance-name order
proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Stack the groups south to north: tags, sector state and ages, line buffer
set groups [list \
  [macros_of $block fakeram7_64x256] \
  [macros_of $block fakeregfile_64x64] \
  [macros_of $block fakeregfile_128x64]]

set y $::env(BANK_MACRO_BASE_Y)
set edge_gap $::env(BANK_MACRO_EDGE_GAP)
set gap $::env(BANK_MACRO_GROUP_GAP)

# Place each macro a channel's width from the east edge, which leaves the
# array pins a way in. R0 keeps its pins on the west side, toward the core.
# The top mirrors the whole partition, so no macro is turned here.
foreach group $groups {
  foreach name $group {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set x [expr {$die_right - $edge_gap - $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0

    # Go on from where the macro landed, since it snaps its pins to the M4
    # tracks, and keep one track between neighbours
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    set y [expr {(floor($top / 0.048) + 2) * 0.048}]
  }
  set y [expr {$y + $gap}]
}
