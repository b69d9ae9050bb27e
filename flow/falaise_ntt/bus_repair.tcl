# BUS REPEATERS IN REPAIR
# The repeaters were kept from the repair after global placement. Timing
# repair may now size them, and takes out no buffer (SKIP_BUFFER_REMOVAL).

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bus_repeater_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "bus_repair: $released repeaters free for sizing"

source [file join [file dirname [info script]] .. common place_repair.tcl]
