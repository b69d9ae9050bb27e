# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# and above, which is about a third of that.
set_wire_rc -clock -layer M5

# BANK CLOCKS
# The banks leave the clock net here and are hung on the register tree once
# it is built (post_cts.tcl), each beside the flops of its pair channel.
# The partitions stay on the clock net, so that the tree balances them by
# the insertion delay of their timing views.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::ram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(TOP_BANK_MASTER)} {
    lappend ::ram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::ram_clock_pins] bank clock pins taken off the clock net"
