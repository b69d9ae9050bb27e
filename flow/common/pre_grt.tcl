# LATE VT LIMIT
if {[info exists ::env(LATE_DONT_USE)]} {
  set_dont_use $::env(LATE_DONT_USE)
}
