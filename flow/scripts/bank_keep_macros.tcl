# Keep the SRAMs

# Mark every macro dont-touch ahead of the floorplan's dead-logic sweep, so
# an SRAM whose outputs the RTL does not read yet still holds its place
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
  }
}
