source [file dirname [info script]]/route_setup.tcl
source $::env(ECO_HOOKS)
read_scenes $::env(MEND_FROM)

# Hold is repaired before routing on estimated wires, and the routed wires of some ends, the
# memory inputs most, read slower on extraction, as do the slews behind some delay cells. On
# the extracted routes, slew and load are repaired, setup is repaired where the worst slack at
# SS lies under its margin, and ends under the hold margin take delay cells. New and resized
# cells are placed legally with every other cell locked, and their nets are routed again
# incrementally.
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/hold_mend.spef
  read_spef $::reports/hold_mend.spef
}

proc limit_violations {} {
  set file $::reports/hold_mend_electrical.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}

proc missing {margin} {
  set count 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      incr count
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      incr count
    }
  }
  return $count
}

set summary $reports/hold_mend.txt
file delete $summary
extract
slack_summary $summary "extracted, before mending"
set margin $::env(HOLD_MEND_MARGIN)
set ends [missing $margin]
set limits [limit_violations]
set setup_margin $::env(SETUP_MEND_MARGIN)
set setup_short [expr {[worst_slack -max -scene slow] < $setup_margin}]
set report [open $summary a]
puts $report "ends under the mending margin of $margin ps: $ends"
puts $report "slew and capacitance violations: $limits"
puts $report "setup at SS under the mending margin of $setup_margin ps: [expr {$setup_short ? "yes" : "no"}]"
puts $report [memory_hold]
close $report

if {$ends || $limits || $setup_short} {
  set before {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  if {$setup_short} {
    eco_repair_setup $setup_margin
  }
  with_delay_cells {
    eco_repair_hold $margin
  }

  set changed {}
  set held {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/hold_mend_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  extract
  slack_summary $summary "extracted, after mending"
  set report [open $summary a]
  puts $report "cells added or resized [llength $changed]"
  puts $report "ends under the mending margin of $margin ps: [missing $margin]"
  puts $report "slew and capacitance violations: [limit_violations]"
  puts $report [memory_hold]
  puts $report "violations [detailed_route_num_drvs]"
  close $report
}
set report [open $summary a]
puts $report [format "wire_length_um %.0f" [wire_length]]
close $report

write_stage 15_hold_mend
