# Scan chain trace of a gate netlist

# Usage: tclsh scan_chains.tcl TOP CHAINS NETLIST...
# Prints one line a chain: "chain I flops N inversions M", with the
# inversions counted mod 2. A broken or forked chain, or a scan flop on no
# chain, ends the run with an error.

lassign $argv top chain_count
set netlists [lrange $argv 2 end]

# Read every module: ports, instances and assigns
proc read_netlist { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all -line {//.*$} $text "" text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if { $statement eq "" } {
      continue
    }
    if { [regexp {^(?:endmodule )?module (\S+)} $statement -> name] } {
      set module $name
      set ::modules($module) 1
      set ::instances($module) {}
      continue
    }
    regsub {^endmodule ?} $statement "" statement
    if { $module eq "" || $statement eq "" } {
      continue
    }
    if { [regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$} $statement -> kind msb lsb names] } {
      if { $kind eq "wire" } {
        continue
      }
      foreach name [split $names ","] {
        set name [string trim $name]
        set ::ports($module,$name) [list $kind $msb $lsb]
        lappend ::port_names($module) $name
      }
      continue
    }
    if { [regexp {^assign (\S+(?: \])?) = (\S+(?: \])?)$} $statement -> target source] } {
      set instance "assign:$target"
      lappend ::instances($module) $instance
      set ::cell($module,$instance) ASSIGN
      set ::pins($module,$instance) [list A $source Y $target]
      lappend ::loads($module,$source) [list $instance A]
      continue
    }
    if { ![regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> cell instance body] } {
      error "unparsed statement in $path: [string range $statement 0 120]"
    }
    set instance [string trim $instance]
    set ::cell($module,$instance) $cell
    set pin_list {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set net [string trim $net]
      lappend pin_list $pin $net
      if { [string match "\{*" $net] } {
        set bits [split [string trim $net "{} "] ","]
        set width [llength $bits]
        set index [expr {$width - 1}]
        foreach bit $bits {
          lappend ::loads($module,[string trim $bit]) [list $instance "$pin\[$index\]"]
          incr index -1
        }
      } else {
        lappend ::loads($module,$net) [list $instance $pin]
      }
    }
    set ::pins($module,$instance) $pin_list
    lappend ::instances($module) $instance
  }
}

# Net on a pin, where the pin may be one bit of a bus pin
proc pin_net { module instance pin } {
  set pin_map $::pins($module,$instance)
  if { [dict exists $pin_map $pin] } {
    return [dict get $pin_map $pin]
  }
  if { [regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit] && [dict exists $pin_map $bus] } {
    set net [dict get $pin_map $bus]
    if { [string match "\{*" $net] } {
      set bits [split [string trim $net "{} "] ","]
      return [string trim [lindex $bits end-$bit]]
    }
    return "$net\[$bit\]"
  }
  return ""
}

proc is_output_port { module net } {
  if { [regexp {^(\w+)\[(\d+)\]$} $net -> bus bit] } {
    set name $bus
  } else {
    set name $net
  }
  return [expr {[info exists ::ports($module,$name)] && [lindex $::ports($module,$name) 0] eq "output"}]
}

# Chain stages that a net reaches through buffers and inverters: a list of
# {kind instance pin inversions}
proc next_stages { module net inversions visited } {
  set found {}
  if { [is_output_port $module $net] && [string match scan_out* $net] } {
    lappend found [list port $net $net $inversions]
  }
  if { ![info exists ::loads($module,$net)] } {
    return $found
  }
  foreach load $::loads($module,$net) {
    lassign $load instance pin
    set cell $::cell($module,$instance)
    if { [string match SDFH* $cell] && $pin eq "SI" } {
      lappend found [list flop $instance $pin $inversions]
    } elseif { [string match DLL* $cell] && $pin eq "D" } {
      lappend found [list latch $instance $pin $inversions]
    } elseif { [info exists ::modules($cell)] && [string match scan_in* $pin] } {
      lappend found [list block $instance $pin $inversions]
    } elseif { $pin eq "A" && [regexp {^(BUF|HB|INV|CKINV|ASSIGN)} $cell kind] } {
      if { [dict exists $visited $instance] } {
        continue
      }
      dict set visited $instance 1
      set output [pin_net $module $instance Y]
      if { $output eq "" } {
        continue
      }
      set step [expr {[string match *INV $kind] ? 1 : 0}]
      lappend found {*}[next_stages $module $output [expr {$inversions + $step}] $visited]
    }
  }
  return $found
}

# Follow one chain from an input port net to an output port, returning
# {port flops inversions}
proc trace_chain { module start } {
  set net $start
  set flops 0
  set inversions 0
  while { 1 } {
    set stages [next_stages $module $net 0 [dict create]]
    if { [llength $stages] == 0 } {
      error "chain from $start in $module breaks at net $net after $flops flops"
    }
    if { [llength $stages] > 1 } {
      error "chain from $start in $module forks at net $net into [llength $stages] stages"
    }
    lassign [lindex $stages 0] kind instance pin step
    set inversions [expr {$inversions + $step}]
    switch $kind {
      port {
        return [list $instance $flops [expr {$inversions % 2}]]
      }
      flop {
        set ::on_chain($module,$instance) 1
        incr flops
        incr inversions
        set net [pin_net $module $instance QN]
      }
      latch {
        set net [pin_net $module $instance Q]
      }
      block {
        set child $::cell($module,$instance)
        lassign [trace_chain $child $pin] end child_flops child_inversions
        incr flops $child_flops
        incr inversions $child_inversions
        set net [pin_net $module $instance $end]
      }
    }
    if { $net eq "" } {
      error "chain from $start in $module has an open output at $instance"
    }
  }
}

foreach path $netlists {
  puts stderr "Reading $path"
  read_netlist $path
}
if { ![info exists modules($top)] } {
  error "no module $top in $netlists"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $top "scan_in\[$chain\]"] end flops inversions
  if { $end ne "scan_out\[$chain\]" } {
    error "chain $chain ends at $end"
  }
  puts "chain $chain flops $flops inversions $inversions"
}

# Every scan flop of every level must sit on a chain
foreach module [array names modules] {
  set total 0
  foreach instance $instances($module) {
    if { [string match SDFH* $cell($module,$instance)] } {
      incr total
    }
  }
  set chained [llength [array names on_chain "$module,*"]]
  puts stderr "$module: $chained of $total scan flops on a chain"
  if { $chained != $total } {
    error "[expr {$total - $chained}] scan flops of $module are on no chain"
  }
}
