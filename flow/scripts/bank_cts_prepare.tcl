# Bank clock tree preparation

# Add the spare groups while the placement is still open
source $::env(BANK_FLOW_DIR)/scripts/bank_spares.tcl

# Take the SRAM clock pins off the clock net. The tree builder would put the
# macros on a tree of their own, clocked well apart from the registers that
# feed them, so they are hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::bank_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::bank_sram_clock_pins $iterm
  }
}
foreach iterm $::bank_sram_clock_pins {
  set macro [$iterm getInst]
  $macro setDoNotTouch 0
  $iterm disconnect
  $macro setDoNotTouch 1
}
utl::info FLW 50 "[llength $::bank_sram_clock_pins] SRAM clock pins taken off the clock net"

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's mean clock wire, which is nearly three times as resistive
set_wire_rc -clock -layer M5
