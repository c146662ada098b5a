source [file dirname [info script]]/setup.tcl
read_stage 9_detail_place
read_constraints
pad_late_change
estimate_parasitics -placement

# SRAM clock pins leave the tree builder, which would give them a macro tree of their
# own, wherever their gated clock also feeds registers.
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

set sram_clocks {}
foreach inst [macros] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {[feeds_registers $net]} {
    dict set sram_clocks [$inst getName] $net
  }
}
dict for {name net} $sram_clocks {
  [[[block] findInst $name] findITerm clk] disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half

# Each SRAM goes back on its own gated clock through a buffer of its own, so it is clocked
# with the registers around it. The buffer is tried beside the drivers of the tree nets
# nearest to the pin, where it adds little wire to the tree, against the mean arrival of
# the registers of its clock.
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[output_term $inst] getNet]
      }
    }
  }
  return $nets
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# takes back a delay buffer in front of one clock pin
proc take_out {buffer pin} {
  set output [[output_term $buffer] getNet]
  $pin disconnect
  $pin connect [input_net $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend register_arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
set target {}
dict for {clock values} $register_arrivals {
  dict set target $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set report [open $reports/sram_clocks.txt w]
set count 0
set sram_buffers {}
dict for {name net} $sram_clocks {
  set inst [[block] findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set candidates {}
  foreach candidate [tree_nets $net] {
    set source [driver $candidate]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]] || [$source getName] in $sram_buffers} continue
    lassign [$source getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $candidate]
  }
  if {![llength $candidates]} {
    $pin connect $net
    puts $report "$name [$net getName]"
    continue
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 $::env(CTS_SRAM_TRIES)-1] { lindex $entry 1 }]
  set tree [lmap entry $candidates { lindex $entry 1 }]

  # the nets up to two levels above the nearest ones come earlier
  set candidates $nearest
  foreach candidate $nearest {
    for {set level 0} {$level < 2} {incr level} {
      set candidate [input_net [driver $candidate]]
      if {$candidate ni $tree} break
      if {$candidate ni $candidates} {
        lappend candidates $candidate
      }
    }
  }
  set first [lindex $candidates 0]
  $pin connect $first
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) end] -net [$first getName] \
    -load_pins [get_pins [$inst getName]/clk] \
    -location [list [um $pin_x] [um $pin_y]] -buffer_name clkbuf_sram_$count -net_name clknet_sram_$count
  set buffer [driver [$pin getNet]]
  lappend sram_buffers [$buffer getName]
  set input [$buffer findITerm A]
  set sta_pin [get_pins [$inst getName]/clk]
  set goal [dict get $target [get_name [lindex [get_property $sta_pin clocks] 0]]]

  # Delay buffers can make up for an early net but nothing for a late one, so the latest
  # net that is not late wins, else the earliest.
  set tried {}
  foreach candidate $candidates {
    $input disconnect
    $input connect $candidate
    $buffer setLocation {*}[[driver $candidate] getLocation]
    lappend tried [list [get_property $sta_pin arrival_max_rise] $candidate]
  }
  set tried [lsort -real -index 0 $tried]
  set chosen [lindex $tried 0 1]
  foreach entry $tried {
    if {[lindex $entry 0] <= $goal + $::env(CTS_SRAM_TOLERANCE)} {
      set chosen [lindex $entry 1]
    }
  }
  $input disconnect
  $input connect $chosen
  $buffer setLocation {*}[[driver $chosen] getLocation]

  # An SRAM on a clock whose registers sit behind gates finds only early nets of its own
  # tree, so small buffers in front of its pin add the delay of the gate and its leaves.
  set arrival [get_property $sta_pin arrival_max_rise]
  set added 0
  while {$goal - $arrival > $::env(CTS_SRAM_TOLERANCE) && $added < $::env(CTS_SRAM_DELAY_BUFFERS)} {
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [[$pin getNet] getName] \
      -load_pins $sta_pin -location [list [um $pin_x] [um $pin_y]] \
      -buffer_name clkdly_sram_${count}_$added -net_name clknet_sram_${count}_$added
    set delayed [get_property $sta_pin arrival_max_rise]
    set extra [driver [$pin getNet]]
    if {$delayed - $goal > $goal - $arrival} {
      take_out $extra $pin
      break
    }
    lappend sram_buffers [$extra getName]
    incr added
    set arrival $delayed
  }
  puts $report [format "%s %s -> %s -> %s and %d delay buffers, %.1f ps from the mean" \
    $name [$net getName] [$chosen getName] [$buffer getName] $added [expr {$arrival - $goal}]]
  incr count
}

# A gate that clocks SRAMs alone keeps the small tree the builder gave it, which is not
# balanced against the registers. Its clock input moves up the tree while its SRAMs come
# late, and waits behind small buffers while they come early.
proc sram_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set gated {}
foreach inst [macros] {
  if {[dict exists $sram_clocks [$inst getName]]} continue
  set net [[$inst findITerm clk] getNet]
  set source [driver $net]
  while {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
    set net [input_net $source]
    set source [driver $net]
  }
  if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} {
    dict lappend gated [$source getName] [get_pins [$inst getName]/clk]
  }
}
set gates 0
dict for {name pins} $gated {
  set gate [[block] findInst $name]
  set clock_pin [$gate findITerm CLK]
  set goal [dict get $target [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]]
  set arrival [sram_arrival $pins]
  set start $arrival
  set moves 0
  while {$arrival - $goal > $::env(CTS_SRAM_TOLERANCE)} {
    set current [$clock_pin getNet]
    set source [driver $current]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} break
    $clock_pin disconnect
    $clock_pin connect [input_net $source]
    set moved [sram_arrival $pins]
    if {abs($moved - $goal) >= abs($arrival - $goal)} {
      $clock_pin disconnect
      $clock_pin connect $current
      break
    }
    set arrival $moved
    incr moves
  }
  set added 0
  while {$goal - $arrival > $::env(CTS_SRAM_TOLERANCE) && $added < $::env(CTS_SRAM_DELAY_BUFFERS)} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [[$clock_pin getNet] getName] \
      -load_pins [get_pins $name/CLK] -location [list [um $x] [um $y]] \
      -buffer_name clkdly_gate_${gates}_$added -net_name clknet_gate_${gates}_$added
    set delayed [sram_arrival $pins]
    set extra [driver [$clock_pin getNet]]
    if {$delayed - $goal > $goal - $arrival} {
      take_out $extra $clock_pin
      break
    }
    incr added
    set arrival $delayed
  }
  puts $report [format "gate %s with %d SRAMs: %.1f ps from the mean, %.1f after %d moves up and %d delay buffers" \
    $name [llength $pins] [expr {$start - $goal}] [expr {$arrival - $goal}] $moves $added]
  incr gates
}
close $report

# A scan link between two clock branches carries the derate of both below their common
# point, and such links took most of the hold cells of scan on R8. Now that the leaves exist,
# each domain's flops are ordered again: by clock gate, then by leaf net, then by place, each
# step in a serpentine. The port buffers stay where placement put them.
source [file dirname [info script]]/scan_chains.tcl
find_domains
set share [chain_shares $::env(SCAN_CHAINS)]

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc branch_order {insts} {
  set branches {}
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    dict lappend branches [clock_branch $clock] $inst
  }
  set order {}
  foreach branch [serpentine [lmap {name members} $branches { list {*}[centre $members] $name }]] {
    set leaves {}
    foreach inst [dict get $branches $branch] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    foreach leaf [serpentine [lmap {name members} $leaves { list {*}[centre $members] $name }]] {
      lappend order {*}[serpentine [placed [dict get $leaves $leaf]]]
    }
  }
  return $order
}

# net into the first SI behind scan_in, and the pin that takes the last output to scan_out
proc chain_head {chain} {
  set net [[[block] findBTerm scan_in\[$chain\]] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
    set net $next
  }
  error "scan_in\[$chain\] reaches no SI"
}

# The walk back stops at the first net that feeds more than the way to the port, since a
# buffer there also drives functional loads of the last flop.
proc chain_tail {chain} {
  set bterm [[block] findBTerm scan_out\[$chain\]]
  set net [$bterm getNet]
  set pin $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[driver $net] getInst]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[is_scan_flop $inst] || [llength $loads] + [llength [$net getBTerms]] > 1} {
      return $pin
    }
    set pin [lindex [input_terms $inst] 0]
    set net [$pin getNet]
  }
  error "scan_out\[$chain\] reaches no flop"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend heads [chain_head $chain]
  lappend tails [chain_tail $chain]
}
set old_nets {}
dict for {name root} $domain_of {
  set si [[[block] findInst $name] findITerm SI]
  dict set old_nets [[$si getNet] getName] 1
  $si disconnect
}
foreach pin $tails {
  dict set old_nets [[$pin getNet] getName] 1
  $pin disconnect
}

set report [open $reports/scan_chains.txt w]
report_first_stages $report
set chain 0
foreach root [lsort [dict keys $domains]] {
  set order [branch_order [dict get $domains $root]]
  set count [dict get $share $root]
  for {set part 0} {$part < $count} {incr part} {
    lassign [chain_members $order $part $count $root $chain] members moved
    lassign [link_chain $members [lindex $heads $chain]] tail length
    [lindex $tails $chain] connect $tail
    puts $report [chain_line $chain $root $members $length $moved]
    incr chain
  }
}
close $report

# buffers that only fed the old links go
foreach name [dict keys $old_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}

# links within one leaf net, within one clock gate, and across gates
set links {}
dict for {name root} $domain_of {
  set capture [[block] findInst $name]
  set source [driver [[$capture findITerm SI] getNet]]
  if {$source eq "" || ![is_scan_flop [$source getInst]]} continue
  set launch [$source getInst]
  if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
    dict incr links "one leaf"
  } elseif {[clock_branch [$launch findITerm CLK]] eq [clock_branch [$capture findITerm CLK]]} {
    dict incr links "one gate"
  } else {
    dict incr links "across gates"
  }
}
set report [open $reports/scan_links.txt w]
dict for {kind count} $links {
  puts $report [format "links %-12s %6d" $kind $count]
}
close $report

# The tree builder moves clock gates toward their branches, some by over 100 um, and leaves
# their enable wires over the slew limit, so those nets are buffered again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 3 > $reports/cts_hold_paths.txt
set report [open $reports/clock_tree.txt w]
puts $report "wns_ps [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $report "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 3]"
close $report

write_stage 10_clock_tree
write_def $results/cts.def
