# SRAM clock pins onto the register tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Follow a clock net back through the tree's buffers and inverters, and
# tell whether it reaches the clock port without passing a clock gate
set clock_net [[$block findBTerm clk] getNet]
proc ungated { net clock_net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net == $clock_net } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "" || $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# Find the ungated leaf nets of the register tree, with their register
# clock pins. A gated leaf would stop an SRAM's clock with its enable.
set leaves {}
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] > 0 && $net != $clock_net && [ungated $net $clock_net] } {
    lappend leaves [list $net $sinks]
  }
}

# Hang each SRAM on the branch of the leaf with the closest register,
# through a buffer of the leaf's own size beside the macro. On the leaf
# itself its two clock pins slowed that leaf's edge past the slew limit and
# made its registers the latest at the ports.
set buffered {}
foreach pin $::sram_clock_pins {
  set macro [$pin getInst]
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }

  # Add one buffer for each macro, on the net that drives the leaf buffer
  if { ![dict exists $buffered [$macro getName]] } {
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_buffer [$iterm getInst]
      }
    }
    set branch ""
    foreach iterm [$leaf_buffer getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set branch [$iterm getNet]
      }
    }
    set master [$leaf_buffer getMaster]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_[dict size $buffered]"]
    set sram_net [odb::dbNet_create $block "sram_clock_[dict size $buffered]"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $sram_net
    set x [expr {max([[$block getCoreArea] xMin], [[$macro getBBox] xMin] - 3 * $micron - [$master getWidth])}]
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    dict set buffered [$macro getName] $sram_net
    utl::info FLW 51 [format "%s on %s through %s (%s), nearest register %.1f um away" \
      [$macro getName] [$branch getName] [$buffer getName] [$master getName] [expr {double($best_distance) / $micron}]]
  }
  $macro setDoNotTouch 0
  $pin connect [dict get $buffered [$macro getName]]
  $macro setDoNotTouch 1
}
global_connect
