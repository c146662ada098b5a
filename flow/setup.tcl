set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc read_libraries {} {
  # standard cells first, so the library units are ps and fF
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      read_liberty [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::results/$name.odb
}

proc read_constraints {} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl

  # clock wires run on M5, not at the platform's mixed-layer estimate
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name} {
  write_db $::results/$name.odb
}

proc block {} {
  ord::get_db_block
}

proc um {dbu} {
  expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[block] getDbUnitsPerMicron])}
}

proc macros {} {
  lmap inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# the padding of the late-change cells lives in the session, so each placing stage sets it
proc pad_late_change {} {
  set list [open $::results/late_change.txt]
  set names [split [string trim [read $list]] \n]
  close $list
  set cells [get_cells -quiet $names]
  set_placement_padding -instances $cells -left $::env(LATE_CHANGE_PADDING) -right $::env(LATE_CHANGE_PADDING)
  puts "late change: [llength $cells] of [llength $names] cells padded"
}
