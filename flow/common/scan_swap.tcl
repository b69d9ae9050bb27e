# SCAN FLOPS
# Each flop is replaced by its mux-D scan twin (DFFHQNx* by SDFHx*, which
# keep D, CLK and QN). The twins have two more pins, so the master cannot be
# swapped in place: the instance is made anew under its own name. Scan enable
# goes to every flop now, the scan inputs are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "scan enable net $::env(SCAN_ENABLE_PORT) not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr remaining
  }
}
puts "scan: $swapped flops swapped to scan flops, $remaining sequential cells left"
if {$remaining > 0} {
  utl::error FLW 902 "$remaining flops have no scan twin"
}
