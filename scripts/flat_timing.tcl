# Flat timing across the hierarchy

# One corner and one mode a session, so each report holds that corner alone.
# FLAT_PARTITIONS lists "instance netlist spef" for every partition copy. In
# a SPEF path, CORNER stands for the corner's name and PROCESS for its
# process (SS, FF).
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set top_netlist $::env(FLAT_NETLIST)
set process [dict get {slow SS fast FF} $corner]
set names [list CORNER $corner PROCESS $process]
set top_spef [string map $names $::env(FLAT_SPEF)]
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
set platform $::env(FLOW_HOME)/platforms/asap7
set result "$corner $mode"

proc give_up { text } {
  puts "flat_timing: FAIL $::result: $text"
  exit 1
}

# Check every input before reading any
set netlists [list $top_netlist]
set spefs [list {} $top_spef]
foreach {instance netlist spef} $partitions {
  if { [lsearch -exact $netlists $netlist] < 0 } {
    lappend netlists $netlist
  }
  lappend spefs $instance [string map $names $spef]
}
foreach file [concat $netlists [dict values $spefs] [list $sdc_file]] {
  if { ![file readable $file] || [file size $file] == 0 } {
    give_up "missing $file"
  }
}

# Libraries of the corner: every threshold flavour, then the SRAMs, which
# have one view for all corners
set libraries {}
foreach kind {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_2201*.lib* \
                 $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_2111*.lib*]
    if { [llength $found] == 0 } {
      give_up "no $kind $vt library at $process"
    }
    lappend libraries [lindex [lsort $found] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
puts "flat_timing: $result, reading [llength $libraries] libraries"
foreach library $libraries {
  read_liberty $library
}

# Cell views for the link
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Netlists, the top linked over its partitions
foreach netlist $netlists {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design -hier $top

# Parasitics, the partitions' by instance path
proc read_parasitics { spefs } {
  dict for {instance spef} $spefs {
    if { $instance eq {} } {
      puts "flat_timing: parasitics of $::top from $spef"
      read_spef $spef
    } else {
      puts "flat_timing: parasitics of $instance from $spef"
      read_spef -path $instance $spef
    }
  }
}
read_parasitics $spefs

# Constraints of the mode with the tree built, then the parasitics again,
# because the SDC's load settings leave the nets timed without them
set ::clock_tree_built 1
puts "flat_timing: constraints from $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A partition's pins are hierarchical pins here and end no path, so apply
# the SDC's setup exceptions to them through the same pins
if { [llength $partitions] > 0 } {
  set sdc_text [open $sdc_file]
  set through 0
  while { [gets $sdc_text line] >= 0 } {
    if { [regexp {^set_false_path (.*)-to (\[get_pins [^]]+\])\s*$} $line -> options pins] } {
      eval "set_false_path $options-through $pins"
      incr through
    }
  }
  close $sdc_text
  puts "flat_timing: $through exceptions to partition pins applied through them"

  # Port budgets count from the mean clock arrival of the layout's own
  # registers. Flat, the mean takes in the partitions' registers too, and its
  # reference register is not the one the top is signed off with, so the
  # ports are left to the top's sign-off, which times them on this netlist.
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
  puts "flat_timing: port paths left to the top's sign-off"
}
read_parasitics $spefs

# Drivers without parasitics
report_parasitic_annotation

# Setup and hold
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# Slacks come in seconds
set ps 1e12
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" \
        $corner $mode [expr {$setup_wns * $ps}] [expr {$setup_tns * $ps}] [expr {$hold_wns * $ps}] [expr {$hold_tns * $ps}]]
if { $setup_wns < 0 || $hold_wns < 0 } {
  puts "flat_timing: FAIL $result has negative slack"
  exit 1
}
puts "flat_timing: PASS $result"
