# SRAM clock pins off the clock net

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net. The tree builder would put the
# macros on a tree of their own, clocked well apart from the registers that
# feed them, so they are hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] != "l2c_bank" } {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  set macro [$iterm getInst]
  $macro setDoNotTouch 0
  $iterm disconnect
  $macro setDoNotTouch 1
}
utl::info FLW 50 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
