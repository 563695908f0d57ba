# Hand-off SDC read on its own

set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set design $::env(RESULTS_DIR)/6_final.v
if { [info exists ::env(CHECK_DESIGN)] } {
  set design $::env(CHECK_DESIGN)
}
set failures 0

proc verdict { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

puts "Hand-off SDC check: [file tail $sdc] at $corner on [file tail $design]"

# Load one corner's libraries, then the layout's database or netlist
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if { [file extension $design] == ".odb" } {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef -library $lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
}

# Read the constraints with the tool's messages caught, since a warning
# there is a name that the integrator's timer will not find either
verdict [expr { [info commands at_mean_arrival] == "" }] "at_mean_arrival is not defined before read_sdc"
utl::redirectStringBegin
set failed [catch { read_sdc $sdc } message]
set messages [utl::redirectStringEnd]
foreach line [split [string trim $messages] "\n"] {
  if { $line != "" } {
    puts "read_sdc: $line"
  }
}
verdict [expr { !$failed }] "read_sdc ends without an error[expr { $failed ? ": $message" : "" }]"
set warnings [regexp -all -line -nocase {^.*\m(warning|error)\M.*$} $messages]
verdict [expr { $warnings == 0 }] "read_sdc reports $warnings warnings or errors"
verdict [expr { [info commands at_mean_arrival] == "" }] "at_mean_arrival is not defined after read_sdc"

# Count the ports that carry an input or output delay, from the
# constraints as the tool holds them
close [file tempfile scratch block_sdc_check.sdc]
write_sdc $scratch
set file [open $scratch]
set constrained [dict create]
set referenced [dict create]
foreach line [split [read $file] "\n"] {
  if { ![regexp {^set_(input|output)_delay } $line] } {
    continue
  }
  foreach { whole port } [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    dict set constrained $port 1
    if { [string match "* -reference_pin *" $line] } {
      dict set referenced $port 1
    }
  }
}
close $file
file delete $scratch
set ports [llength [get_ports *]]
set free [lsort [lmap port [get_ports *] {
  set name [get_full_name $port]
  if { [dict exists $constrained $name] } continue
  set name
}]]
puts "Ports: [dict size $constrained] of $ports constrained, [dict size $referenced] against the reference pin"
puts "Ports without a delay: [expr { [llength $free] ? [join [lrange $free 0 9] " "] : "none" }]"
verdict [expr { [dict size $constrained] > 0 }] "[dict size $constrained] ports constrained"

if { $failures > 0 } {
  puts "Hand-off SDC check: [file tail $sdc] at $corner failed $failures checks"
  exit 1
}
puts "Hand-off SDC check: [file tail $sdc] at $corner passed"
