# Spare-cell mapping of a change's logic

# Read the slow corner
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}

# Bar every cell but the spare types
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if { [lsearch -exact $::env(SPARE_CELLS) $name] < 0 } {
    lappend barred $name
  }
}
set_dont_use $barred

# Map for area, as no clock is given
read_slang -top $::env(SPARE_TOP) {*}$::env(SPARE_SOURCES)
link_design $::env(SPARE_TOP)
synthesize
report_cell_usage -flat
