# LATE VT LIMIT
# Cells that repair may not take after placement (LATE_DONT_USE), kept
# again by the later stages.
if {[info exists ::env(LATE_DONT_USE)]} {
  set_dont_use $::env(LATE_DONT_USE)
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# and above, which is about a third of that.
set_wire_rc -clock -layer M5

# RAM CLOCKS
# The tree builder puts the RAMs on a tree of their own, which it clocks
# well ahead of the flops, so that every RAM input needs hold buffers. Their
# clock pins leave the clock net here and join the nearest leaf of the
# register tree once the tree is built (post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::ram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::ram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::ram_clock_pins] RAM clock pins taken off the clock net"
