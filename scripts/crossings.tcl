# Counts the signal nets that cross each horizontal line of a slice, from the
# span of each net's pins, and names the kind of register or gate behind the
# nets that cross the centre line. Buffers and inverters are traced back to
# the cell that drives them.
#   STAGE_DB=... CROSSINGS_OUT=... PNR_CMD scripts/crossings.tcl

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]
set centre [expr {$height / 2.0}]
set step 5.0

proc pin_heights {net} {
  set heights {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return $heights
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first cell behind a net that is not a buffer or inverter
proc source_name {net} {
  for {set hops 0} {$hops < 50} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return "port [[lindex [$net getBTerms] 0] getName]"
      }
      return "no driver"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      if {[regexp {^_} [$inst getName]]} {
        return "gate [$net getName]"
      }
      return [$inst getName]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return [$inst getName]
    }
    set net $next
  }
  utl::error FLW 950 "repeater chain longer than 50 cells behind [$net getName]"
}

# Groups names by their register or kept net, with bit and bank indices taken out
proc source_kind {name} {
  set name [string map {\\ {}} $name]
  if {[string match "port *" $name]} {
    regsub {\[\d+\]$} $name {} name
    return $name
  }
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {\$.*$} $name {} name
  regsub {_\d+$} $name {} name
  if {[regexp {^gate _} $name]} {
    return "gate"
  }
  return $name
}

# The centre line and the busiest line get a list of sources.
set lines [expr {int(ceil($height / $step))}]
set counts [lrepeat $lines 0]
set spans 0.0
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set heights [pin_heights $net]
  if {[llength $heights] < 2} {
    continue
  }
  set low [expr {[tcl::mathfunc::min {*}$heights] / double($dbu)}]
  set high [expr {[tcl::mathfunc::max {*}$heights] / double($dbu)}]
  set spans [expr {$spans + $high - $low}]
  for {set line 1} {$line < $lines} {incr line} {
    set y [expr {$line * $step}]
    if {$low < $y && $y <= $high} {
      lset counts $line [expr {[lindex $counts $line] + 1}]
    }
  }
  lappend nets [list $net $low $high]
}

set busiest 1
for {set line 1} {$line < $lines} {incr line} {
  if {[lindex $counts $line] > [lindex $counts $busiest]} {
    set busiest $line
  }
}

set out [open $::env(CROSSINGS_OUT) w]
puts $out [format "vertical span of all signal nets: %.0f um" $spans]
foreach {title y} [list "the centre line" $centre "the busiest line" [expr {$busiest * $step}]] {
  set total 0
  set kinds [dict create]
  foreach entry $nets {
    lassign $entry net low high
    if {$low < $y && $y <= $high} {
      incr total
      dict incr kinds [source_kind [source_name $net]]
    }
  }
  puts $out [format "\nnets across %s (y = %.1f um): %d, by source" $title $y $total]
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    if {$count >= 3} {
      puts $out [format "%8d  %s" $count $kind]
    }
  }
  if {$title eq "the centre line"} {
    set centre_total $total
  }
}
puts $out "\nnets across each line"
for {set line 1} {$line < $lines} {incr line} {
  puts $out [format "%8.1f  %5d" [expr {$line * $step}] [lindex $counts $line]]
}
close $out
puts "crossings: $centre_total nets across the centre line, written to $::env(CROSSINGS_OUT)"
