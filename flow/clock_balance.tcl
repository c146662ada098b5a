source [file dirname [info script]]/route_setup.tcl
read_stage 13_detail_route
set ::clock_tree_built 1
read_constraints
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tree stage balanced the SRAM clock pins on the placement estimate, which runs every
# clock wire on M5 and reads the long upper-level wires to some SRAMs as slow. On extracted
# wires those pins come early, so each SRAM clock pin more than the goal ahead of the latest
# flop of its clock takes a chain of buffers beside the pin, sized from the delay of the last
# stage, which drives the SRAM, and of each stage before it. The chains are placed legally,
# routed incrementally and measured again.
proc measure {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/clock_balance.spef
  read_spef $::reports/clock_balance.spef
  unset_timing_derate
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "sram" : "flop"}]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend sinks $clock [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
  }
  return $sinks
}

proc spread {sinks title} {
  set report [open $::reports/clock_balance.txt a]
  puts $report "# $title"
  dict for {clock entries} $sinks {
    set sorted [lsort -real -index 0 $entries]
    set flops [lsearch -all -inline -index 1 $sorted flop]
    set srams [lsearch -all -inline -index 1 $sorted sram]
    puts -nonewline $report [format "%-8s sinks %.1f to %.1f ps, skew %.1f ps, flops %.1f to %.1f ps" $clock \
      [lindex $sorted 0 0] [lindex $sorted end 0] [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] \
      [lindex $flops 0 0] [lindex $flops end 0]]
    if {[llength $srams]} {
      puts -nonewline $report [format ", srams %.1f to %.1f ps" [lindex $srams 0 0] [lindex $srams end 0]]
    }
    puts $report ""
  }
  close $report
}

proc latest_flops {sinks} {
  set latest {}
  dict for {clock entries} $sinks {
    set flops [lsearch -all -inline -index 1 $entries flop]
    dict set latest $clock [lindex [lsort -real -index 0 $flops] end 0]
  }
  return $latest
}

file delete $reports/clock_balance.txt
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set sinks [measure]
spread $sinks "on the detailed routes"
set balanced 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set latest [latest_flops $sinks]
  set early {}
  dict for {clock entries} $sinks {
    foreach entry $entries {
      lassign $entry arrival kind pin
      if {$kind eq "sram" && $arrival < [dict get $latest $clock] - $::env(CLOCK_BALANCE_GOAL)} {
        lappend early [list $clock $pin $arrival]
      }
    }
  }
  if {![llength $early]} break

  global_route -start_incremental
  set added {}
  foreach sink $early {
    lassign $sink clock pin arrival
    set aim [expr {[dict get $latest $clock] - $::env(CLOCK_BALANCE_AIM)}]
    set stages [expr {1 + max(0, round(($aim - $arrival - $::env(CLOCK_BALANCE_LAST_PS)) / $::env(CLOCK_BALANCE_STAGE_PS)))}]
    set memory [[block] findInst [file dirname $pin]]
    set iterm [$memory findITerm [file tail $pin]]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create [block] $buffer_master clkbuf_balance_${balanced}_$stage]
      $buffer setLocation [expr {$x - [dbu 2]}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create [block] clknet_balance_${balanced}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      lappend added $buffer
    }
    $iterm connect $net
    set report [open $reports/clock_balance.txt a]
    puts $report [format "round %d: %s at %.1f ps, %.1f ps behind the latest flop, %d buffers" \
      $round $pin $arrival [expr {[dict get $latest $clock] - $arrival}] $stages]
    close $report
    incr balanced
  }

  # only the new buffers move
  set held {}
  foreach inst [[block] getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/clock_balance_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  set sinks [measure]
  spread $sinks "after round $round"
}

set report [open $reports/clock_balance.txt a]
puts $report "balanced_pins $balanced"
if {$balanced} {
  puts $report "violations [detailed_route_num_drvs]"
}
puts $report [format "wire_length_um %.0f" [wire_length]]
close $report

write_stage 14_clock_balance
