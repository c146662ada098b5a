source [file dirname [info script]]/setup.tcl
read_stage 7_global_place

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_terms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      error "clock of [[$iterm getInst] getName] has no driver"
    }
    set inst [$source getInst]
    set inputs [input_terms $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      error "clock of [[$iterm getInst] getName] passes [[$inst getMaster] getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# A first synchronizer stage takes D from a port or from a flop of another clock,
# through nothing but buffers and inverters.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set source [driver $net]
    if {$source eq ""} {
      return 0
    }
    set cell [$source getInst]
    if {[is_scan_flop $cell]} {
      return [expr {[dict get $::domain_of [$cell getName]] ne $domain}]
    }
    set inputs [input_terms $cell]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set domains {}
set domain_of {}
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} continue
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}

# Chains go to the clock domains in proportion to their flops, at least one each.
set chains $::env(SCAN_CHAINS)
set flops [llength [dict keys $domain_of]]
set share {}
set given 0
foreach root [lsort [dict keys $domains]] {
  set count [llength [dict get $domains $root]]
  dict set share $root [expr {max(1, int(double($count) * $chains / $flops))}]
  incr given [dict get $share $root]
}
while {$given < $chains} {
  set longest ""
  dict for {root count} $share {
    set length [expr {double([llength [dict get $domains $root]]) / $count}]
    if {$longest eq "" || $length > $best} {
      set longest $root
      set best $length
    }
  }
  dict incr share $longest
  incr given
}
if {$given > $chains} {
  error "[dict size $domains] clock domains need more than $chains chains"
}

# Order each domain's flops in a serpentine over horizontal bands, then cut the order
# into chains of equal length.
set band [dbu $::env(SCAN_BAND)]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The RTL ties scan_out low until the chains exist, through a tie cell and a buffer a port.
# Once the port moves to its chain, that driver and any tie or buffer behind it that nothing
# else reads go.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads]} return
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    set next "NULL"
    foreach inst $drivers {
      if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc connect_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_unread $old
  }
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

set report [open $reports/scan_chains.txt w]
dict for {root insts} $domains {
  foreach inst $insts {
    if {[first_stage $inst $root]} {
      puts $report "first_stage $root [$inst getName]"
    }
  }
}
set chain 0
foreach root [lsort [dict keys $domains]] {
  set order [serpentine [dict get $domains $root]]
  set count [dict get $share $root]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set members [lrange $order $first $last]

    # no chain ends on a first synchronizer stage: the last flop that is none moves to the end
    set end [expr {[llength $members] - 1}]
    set index $end
    while {$index >= 0 && [first_stage [lindex $members $index] $root]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds nothing but first synchronizer stages"
    }
    set moved [expr {$end - $index}]
    if {$moved} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set previous [port_net scan_in\[$chain\]]
    set length 0.0
    set last_inst ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_[$inst getName]"]
        $output connect $net
      }
      set previous [$output getNet]
      if {$last_inst ne ""} {
        lassign [$last_inst getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set length [expr {$length + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
      }
      set last_inst $inst
    }
    connect_port scan_out\[$chain\] $previous
    puts $report [format "chain %2d clock %-8s flops %5d length_um %8.1f first %s last %s moved %d" \
      $chain $root [llength $members] $length [[lindex $members 0] getName] [$last_inst getName] $moved]
    incr chain
  }
}
close $report
puts "scan stitch: $flops flops on $chain chains"

write_stage 8_scan_stitch
