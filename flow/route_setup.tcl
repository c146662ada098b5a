source [file dirname [info script]]/setup.tcl

# slow and fast Liberty, the memories in both
proc corner_libraries {tag} {
  set files {}
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    foreach vt {LVT RVT SLVT} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  return $files
}

# Functional mode is timed at the slow and the fast corner. Shift mode is not loaded: with
# both corners in one session its gated clocks take the latency of the wrong corner (hold
# misses of 200 to 300 ps that a session of one corner does not show). Its hold checks are
# kept in functional mode instead: the test enable is left free, so that the scan paths are
# timed on the functional clocks, and the resets and scan ports lose the exceptions that
# only functional mode has. The scenes exist before the constraints are read, so that the
# port budgets count from the mean arrival at each corner.
proc read_scenes {stage} {
  set slow [corner_libraries SS]
  set fast [corner_libraries FF]
  foreach file $slow {
    read_liberty $file
  }
  foreach file $fast {
    if {$file ni $slow} {
      read_liberty $file
    }
  }
  read_db $::results/$stage.odb

  set_mode func
  define_scene slow -mode func -liberty $slow
  define_scene fast -mode func -liberty $fast

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  source $::platform/setRC.tcl

  # clock wires run on M5, and M8 and M9 take the resistance of the extraction rules
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::env(DONT_USE_CELLS)
}

# the delay cells are free for hold repair alone
proc with_delay_cells {script} {
  set cells [get_lib_cells [lmap name $::env(HOLD_DELAY_CELLS) { string cat */ $name }]]
  unset_dont_use $cells
  uplevel 1 $script
  set_dont_use $cells
}

proc repair_hold {} {
  with_delay_cells {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
}

proc slack_summary {file title} {
  set report [open $file a]
  puts $report "# $title"
  foreach scene {slow fast} {
    foreach {side name} {-max setup -min hold} {
      puts $report [format "%-4s %-5s wns_ps %8.1f tns_ps %10.1f" $scene $name \
        [worst_slack $side -scene $scene] [total_negative_slack $side -scene $scene]]
    }
  }
  close $report
}

# every memory input meets its own 50 ps hold at both corners
proc memory_hold {} {
  set pins [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"]
  set worst ""
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  format "memory inputs %d, worst hold slack %.1f ps, failing %d" [llength $pins] $worst $failing
}

proc wire_length {} {
  set length 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr length [[$net getWire] getLength]
  }
  um $length
}

# cells that each repair added, from the instance counts after each step
proc cells_added {counts} {
  set lines {}
  set previous ""
  foreach {step count} $counts {
    if {$previous ne ""} {
      lappend lines [format "cells added by %s repair %d" $step [expr {$count - $previous}]]
    }
    set previous $count
  }
  join $lines \n
}
