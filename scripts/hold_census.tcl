# Census of the cells that hold repair added to a routed layout, on its extracted wires.
#
# Every cell named hold* is followed down its chain of hold cells to the pins that the chain
# feeds, and counted by the class of those pins: scan inputs (SI of a scan flop), memory
# inputs, functional flop and clock-gate inputs, or other logic and ports. Each scan link (the
# net from a flop's output to the next flop's SI, through its buffers) is then measured at the
# fast corner: the launch and capture clock arrivals, its hold slack, the hold cells on it and
# its wire. A sample of links is reported in full.
#
# HOLD_DATABASE  routed database (final.odb)
# HOLD_SPEF      its extracted parasitics
# HOLD_OUT       folder for hold_census.txt, scan_links.tsv and scan_link_paths.txt
# HOLD_SAMPLE    number of scan links whose paths are reported in full
source [file dirname [info script]]/../flow/route_setup.tcl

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
read_db $::env(HOLD_DATABASE)
set_mode func
define_scene slow -mode func -liberty $slow
define_scene fast -mode func -liberty $fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(HOLD_SPEF)

set out $::env(HOLD_OUT)
file mkdir $out

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# class of a pin that a chain of hold cells ends at
proc sink_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return memory
  }
  if {[string match SDF* $name] && $pin eq "SI"} {
    return scan
  }
  if {[$master isSequential] || [string match ICG* $name]} {
    return flop
  }
  return logic
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  um [$wire getLength]
}

# every hold cell, its chain's sinks and its place in a chain
set hold_cells {}
foreach inst [[block] getInsts] {
  if {[is_hold $inst]} {
    lappend hold_cells $inst
  }
}
set masters {}
set by_class {}
set chain_heads {}
foreach inst $hold_cells {
  dict incr masters [[$inst getMaster] getName]
  set input [[input_iterm $inst] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_hold $driver]} {
    lappend chain_heads $inst
  }
  # classes of the sinks below this cell
  set classes {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [[output_iterm $cell] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        dict set classes [sink_class $iterm] 1
      }
    }
    if {[llength [$net getBTerms]]} {
      dict set classes port 1
    }
  }
  set keys [lsort [dict keys $classes]]
  set class [expr {[llength $keys] == 1 ? [lindex $keys 0] : [llength $keys] == 0 ? "none" : "mixed ([join $keys {, }])"}]
  dict incr by_class $class
}

# chains by the class of the pins their last cells feed
set chains_by_class {}
set chain_lengths {}
foreach head $chain_heads {
  set length 0
  set classes {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    incr length
    set net [[output_iterm $cell] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        dict set classes [sink_class $iterm] 1
      }
    }
  }
  set keys [lsort [dict keys $classes]]
  set class [expr {[llength $keys] == 1 ? [lindex $keys 0] : "mixed"}]
  dict incr chains_by_class $class
  dict incr chain_lengths $length
}

# scan links: from each SI back through buffers, inverters and hold cells to the launching flop
proc launch_of {iterm} {
  set net [$iterm getNet]
  set holds 0
  set buffers 0
  set wire 0.0
  while {1} {
    set wire [expr {$wire + [wire_um $net]}]
    if {[llength [$net getBTerms]]} {
      return [list port $holds $buffers $wire]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none $holds $buffers $wire]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $inst $holds $buffers $wire]
    }
    if {[is_hold $inst]} {
      incr holds
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      incr buffers
    } else {
      return [list logic $holds $buffers $wire]
    }
    set net [[input_iterm $inst] getNet]
  }
}

proc clock_net {inst} {
  [$inst findITerm CLK] getNet
}

set links [open $out/scan_links.tsv w]
puts $links "# capture launch launch_clock_ps capture_clock_ps capture_minus_launch_ps hold_slack_ps hold_cells other_buffers wire_um same_leaf_net"
set link_count 0
set with_holds {}
set skew_bands {}
set sample_pool {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  lassign [launch_of $si] launch holds buffers wire
  if {$launch in {port none logic}} continue
  incr link_count
  set launch_clock [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]
  set capture_clock [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  set difference [expr {$capture_clock - $launch_clock}]
  set same [expr {[clock_net $launch] eq [clock_net $inst]}]
  puts $links [format "%s %s %.1f %.1f %.1f %.1f %d %d %.2f %d" [$inst getName] [$launch getName] \
    $launch_clock $capture_clock $difference $slack $holds $buffers $wire $same]
  set band [expr {$difference < -10 ? "capture over 10 ps earlier" : $difference < 0 ? "capture 0 to 10 ps earlier" \
    : $difference < 10 ? "capture 0 to 10 ps later" : $difference < 20 ? "capture 10 to 20 ps later" : "capture 20 ps or more later"}]
  dict incr skew_bands "$band links"
  dict incr skew_bands "$band hold_cells" $holds
  dict incr skew_bands "$band same_leaf" $same
  dict incr with_holds $holds
  if {$holds > 0} {
    lappend sample_pool [list $inst $launch $holds $difference $same]
  }
}
close $links

# a sample of links with hold cells, spread evenly over the list, reported in full at FF
set paths $out/scan_link_paths.txt
file delete $paths
set sample [expr {min($::env(HOLD_SAMPLE), [llength $sample_pool])}]
for {set i 0} {$i < $sample} {incr i} {
  set entry [lindex $sample_pool [expr {$i * [llength $sample_pool] / $sample}]]
  lassign $entry capture launch holds difference same
  set pin [get_pins [$capture getName]/SI]
  set channel [open $paths a]
  puts $channel [format "### link %d: %s -> %s, %d hold cells, capture clock %.1f ps after launch, same leaf net %d" \
    [expr {$i + 1}] [$launch getName] [$capture getName] $holds $difference $same]
  close $channel
  report_checks -path_delay min -through $pin -scenes fast -format full_clock_expanded -fields {cap slew} \
    -digits 1 >> $paths
}

set report [open $out/hold_census.txt w]
puts $report "# database $::env(HOLD_DATABASE)"
puts $report "hold_cells [llength $hold_cells]"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "  master %-24s %6d" $master [dict get $masters $master]]
}
puts $report "hold cells by the class of the pins below them"
foreach class [lsort [dict keys $by_class]] {
  puts $report [format "  %-32s %6d" $class [dict get $by_class $class]]
}
puts $report "chains [llength $chain_heads]"
foreach class [lsort [dict keys $chains_by_class]] {
  puts $report [format "  chains ending at %-16s %6d" $class [dict get $chains_by_class $class]]
}
foreach length [lsort -integer [dict keys $chain_lengths]] {
  puts $report [format "  chains of %2d cells %6d" $length [dict get $chain_lengths $length]]
}
puts $report "scan_links $link_count"
foreach holds [lsort -integer [dict keys $with_holds]] {
  puts $report [format "  links with %2d hold cells %6d" $holds [dict get $with_holds $holds]]
}
foreach key [lsort [dict keys $skew_bands]] {
  puts $report [format "  %-40s %6d" $key [dict get $skew_bands $key]]
}
close $report
puts [exec cat $out/hold_census.txt]
