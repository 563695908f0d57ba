# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_net [[$block findBTerm scan_en] getNet]
if { $enable_net == "NULL" } {
  utl::error FLW 1 "scan_en drives no net"
}

# Replace each DFFHQNxN by its scan twin SDFHxN of the same threshold.
# Both have only QN, so the functional path keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 2 "no scan twin for $master_name"
  }

  # Note the old connections, then rebuild the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Any other flop type has no scan twin and would break a chain
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    utl::warn FLW 3 "[$inst getName] ($master_name) stays off the chains"
  }
}
puts "Scan swap: $swapped flops"
