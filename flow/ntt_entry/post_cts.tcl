# EARLIER CLOCK FOR THE TWIDDLE LAUNCH
# The twiddle launch registers stand at both ends of the east edge behind
# one clock gate, whose gated tree spans the slice's height and is the
# deepest branch of the whole tree. Routed, they were clocked 19 to 28 ps
# after the mean arrival and missed their output budget by up to 25 ps,
# while the paths into them kept 66 ps of setup slack. Their gate is hung
# one buffer higher up the tree, which clocks them about 40 ps earlier.

set block [ord::get_db_block]

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

set gates {}
foreach bterm [$block getBTerms] {
  if {![string match twid_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set register NULL
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {$register eq "NULL"} {
    continue
  }
  set inst [clock_driver [$register findITerm CLK]]
  while {$inst ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set inst [clock_driver [$inst findITerm A]]
  }
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $gates} {
    lappend gates [$inst getName]
  }
}

foreach name $gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set buffer [clock_driver $clock_pin]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    puts "clock: $name has no clock buffer to skip"
    continue
  }
  set lower [$clock_pin getNet]
  set upper [[$buffer findITerm A] getNet]
  set skipped [$buffer getName]
  $clock_pin disconnect
  $clock_pin connect $upper
  if {[llength [$lower getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
  }
  puts "clock: $name now on [$upper getName], ahead of $skipped"
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
