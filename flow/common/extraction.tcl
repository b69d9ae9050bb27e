# PARASITICS OF A ROUTED LAYOUT
set ::flow_common_dir [file dirname [file normalize [info script]]]

# The flow times a routed layout on the parasitics of the open extractor,
# the one that sign-off runs. The router's own extraction spreads a long
# wire's capacitance along it, where the open extractor puts most of it at
# the wire's far end: on the top's layout top-eco-6 the router's extraction
# read setup +7.4 ps and sign-off -9.1 ps, 16.5 ps apart, on the same path
# (a west coefficient lane into the entry, whose last wire took 14.4 ps in
# one and 24.2 ps in the other); with the open extractor's SPEF read in, the
# router's timer gave -9.1 ps as well.
#   extract_layout FOLDER LEFS ?SDC?
# writes the loaded layout as DEF into FOLDER, extracts it there in a
# session of the open extractor (EXTRACT_EXE) and reads the SPEF back.
# With SDC, the constraints are read again on the extracted wires, as
# sign-off reads them: their port budgets count from the register nearest
# the mean clock arrival, and read before the extraction they took another
# register, which put the entry's bank read inputs 8 ps apart from sign-off.
proc extract_layout {folder lefs {sdc ""}} {
  file mkdir $folder
  set def [file join $folder extract.def]
  set spef [file join $folder extract.spef]
  # A layout extracted before in the same folder is read again, so that the
  # sessions of one stage (a corner each) extract it once.
  write_def $def.new
  if {[file exists $spef] && [file exists $def] && [file size $def] == [file size $def.new]
      && [same_content $def $def.new]} {
    file delete $def.new
    puts "extract_layout: $spef is of the same layout"
    read_spef $spef
    constrain_extracted $spef $sdc
    return
  }
  file rename -force $def.new $def
  file delete -force $spef
  set script [file join $::flow_common_dir open_extract.tcl]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef RCX_RULES=$::env(RCX_RULES) \
    $::env(EXTRACT_EXE) -no_init -exit -threads 1 $script > [file join $folder extract.log] 2>@1
  read_spef $spef
  constrain_extracted $spef $sdc
}

# The timer keeps each net's reduced model once the constraints have asked
# for an arrival, so the parasitics are read once more after them.
proc constrain_extracted {spef sdc} {
  if {$sdc eq ""} {
    return
  }
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $spef
}

proc same_content {a b} {
  set fa [open $a]
  set fb [open $b]
  fconfigure $fa -translation binary
  fconfigure $fb -translation binary
  set same 1
  while {$same} {
    set ca [read $fa 1048576]
    set cb [read $fb 1048576]
    if {$ca ne $cb} {
      set same 0
    } elseif {$ca eq ""} {
      break
    }
  }
  close $fa
  close $fb
  return $same
}
