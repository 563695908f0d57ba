# Hand-off SDC of one mode at one corner

set corner $::env(VIEW_CORNER)
set cell $::env(VIEW_CELL)
set mode $::env(SDC_MODE)
set source_sdc $::env(SDC_SOURCE)
set folder $::env(SDC_DIR)
file mkdir $folder

# Find the two lines that load and call the sign-off procedure
set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file
set loader [lsearch -all -regexp $lines {^\s*source\s+\S*/sdc\.tcl\s*$}]
set caller [lsearch -all -regexp $lines {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$}]
if { [llength $loader] != 1 || [llength $caller] != 1 } {
  error "Hand-off SDC: $source_sdc needs exactly one source of sdc.tcl and one set ... \[at_mean_arrival ...\]"
}
regexp {set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} [lindex $lines $caller] -> variable clock

# Load one corner's libraries alone, as the timing views do
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract before the constraints are read, because the procedure measures
# the clock tree while read_sdc runs
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $source_sdc

# Take the pin that the procedure chose
set words [set ::$variable]
set at [lsearch -exact $words -reference_pin]
if { $at < 0 } {
  error "Hand-off SDC: at_mean_arrival $clock gave no reference pin ($words)"
}
set pin [lindex $words [expr {$at + 1}]]
set name [get_full_name $pin]
puts "Hand-off SDC: $cell $mode at $corner, reference pin $name"

# Check that the braced name reads back as the same pin
set quoted "{$name}"
if { [catch { lindex $quoted 0 } unquoted] || $unquoted ne $name } {
  error "Hand-off SDC: $name does not survive braces"
}
set found [get_pins -quiet $name]
if { [llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name } {
  error "Hand-off SDC: get_pins $quoted finds [llength $found] pins"
}

# Write the mode's text with the note in place of the source line and the
# pin in place of the call
set note "# Reference pin resolved on the $corner corner's layout ([file tail $::env(RESULTS_DIR)]/6_final.odb)"
set fixed "set $variable \[list -clock $clock -reference_pin \[get_pins $quoted\]\]"
lset lines $loader $note
lset lines $caller $fixed
set target $folder/$cell.${mode}_$corner.sdc
set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "Hand-off SDC: wrote $target"
