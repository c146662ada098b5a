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

# nearest clock gate above a clock pin, or the port where there is none
proc clock_branch {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [[driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [lindex [input_terms $inst] 0]
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# scan flops by the clock port behind them, in ::domains and ::domain_of
proc find_domains {} {
  set ::domains {}
  set ::domain_of {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict lappend ::domains $root $inst
    dict set ::domain_of [$inst getName] $root
  }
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

# Chains go to the clock domains in proportion to their flops, at least one each.
proc chain_shares {chains} {
  set flops [dict size $::domain_of]
  set share {}
  set given 0
  foreach root [lsort [dict keys $::domains]] {
    set count [llength [dict get $::domains $root]]
    dict set share $root [expr {max(1, int(double($count) * $chains / $flops))}]
    incr given [dict get $share $root]
  }
  while {$given < $chains} {
    set longest ""
    dict for {root count} $share {
      set length [expr {double([llength [dict get $::domains $root]]) / $count}]
      if {$longest eq "" || $length > $best} {
        set longest $root
        set best $length
      }
    }
    dict incr share $longest
    incr given
  }
  if {$given > $chains} {
    error "[dict size $::domains] clock domains need more than $chains chains"
  }
  return $share
}

# serpentine over horizontal bands of items given as {x y item}
proc serpentine {entries} {
  set band [dbu $::env(SCAN_BAND)]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc placed {insts} {
  lmap inst $insts {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }
}

# the part of an ordered domain that one chain takes, with no first synchronizer stage at its end
proc chain_members {order part count root chain} {
  set total [llength $order]
  set first [expr {$total * $part / $count}]
  set last [expr {$total * ($part + 1) / $count - 1}]
  set members [lrange $order $first $last]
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
  list $members $moved
}

# SI of each member on the output of the one before, from a head net on
proc link_chain {members head} {
  set previous $head
  set length 0.0
  set last ""
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_[$inst getName]"]
      $output connect $net
    }
    set previous [$output getNet]
    if {$last ne ""} {
      lassign [$last getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set last $inst
  }
  list $previous $length
}

proc chain_line {chain root members length moved} {
  format "chain %2d clock %-8s flops %5d length_um %8.1f first %s last %s moved %d" \
    $chain $root [llength $members] $length [[lindex $members 0] getName] [[lindex $members end] getName] $moved
}

proc report_first_stages {report} {
  dict for {root insts} $::domains {
    foreach inst $insts {
      if {[first_stage $inst $root]} {
        puts $report "first_stage $root [$inst getName]"
      }
    }
  }
}

# The RTL ties scan_out low until the chains exist, through a tie cell and a buffer a port.
# Once the port moves to its chain, that driver and any tie or buffer behind it that nothing
# else reads go, as do the buffers and inverters of links that the tree stage replaces.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads]} return
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    set next "NULL"
    foreach inst $drivers {
      if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]
          && ![string match {INV*} [[$inst getMaster] getName]]} return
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
