source [file dirname [info script]]/route_setup.tcl
source $::env(ECO_HOOKS)
read_scenes eco_base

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
    set inst [[driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [lindex [input_terms $inst] 0]
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# flops of a chain from scan_in on, traced back from scan_out through buffers and inverters
proc chain_members {chain} {
  set net [[[block] findBTerm scan_out\[$chain\]] getNet]
  set start [[[block] findBTerm scan_in\[$chain\]] getNet]
  set members {}
  while {$net ne $start} {
    set source [driver $net]
    if {$source eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[lindex [input_terms $inst] 0] getNet]
    }
  }
  lreverse $members
}

# A flop that joins at the end of a chain goes ahead of the buffers that drive scan_out, so
# the port keeps its driver. This is the input that the last flop feeds on the way to the port.
proc chain_tail {chain} {
  set tail [[block] findBTerm scan_out\[$chain\]]
  set net [$tail getNet]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $tail
    }
    set tail [lindex [input_terms $inst] 0]
    set net [$tail getNet]
  }
}

# cells of the logic: fillers leave while the change is placed and return with fill
proc logic_cells {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# signal nets of every cell, to find the cells that the change touches
proc connections {} {
  set nets {}
  foreach inst [[block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set nets [$inst getName] $pins
  }
  return $nets
}

set counts [list base [logic_cells]]
eco_open_session
set before [connections]

# the changed netlist, with the routed scan chains
eco_take_netlist $::env(ECO_SCAN_NETLIST)
lappend counts netlist [logic_cells]

# Loads that the change hangs on an input port move behind the buffer that the routed block
# gives every port.
set port_loads 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    if {$buffer eq "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$buffer eq "" || [llength $others] == 0} continue
  set output [[lindex [lmap iterm [$buffer getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $output
    incr port_loads
  }
}
puts "eco ports: $port_loads loads moved behind port buffers"

# The netlist update keeps some routed cells and ties the inputs that the new logic leaves spare.
# Each such cell becomes the smaller cell of the function that remains, keyed by family, tied pin
# and level, with the new cell's pins taken from the old ones.
set fold_rules {
  {AO21 B 0}   {AND2x2 {A A1 B A2}}
  {AO32 A1 0}  {AND2x2 {A B1 B B2}}
  {AO32 B2 0}  {AND3x1 {A A1 B A2 C A3}}
  {OA211 B 1}  {OA21x2 {A1 A1 A2 A2 B C}}
  {OA222 B1 1} {OA22x2 {A1 A1 A2 A2 B1 C1 B2 C2}}
  {OA222 C1 1} {OA22x2 {A1 A1 A2 A2 B1 B1 B2 B2}}
}
set folds {}
foreach inst [[block] getInsts] {
  if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName] -> level]} continue
  foreach tie_pin [$inst getITerms] {
    if {![$tie_pin isOutputSignal] || [$tie_pin getNet] eq "NULL"} continue
    foreach iterm [[$tie_pin getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
      if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> family flavour]} {
        error "tie cell [$inst getName] drives [$master getName], which no rule reads"
      }
      if {$family eq "BUF"} continue
      set key [list $family [[$iterm getMTerm] getName] [expr {$level eq "HI"}]]
      if {![dict exists $fold_rules $key]} {
        error "no rule folds [[$iterm getInst] getName] ([$master getName]) with $key"
      }
      if {[lsearch -exact $folds [$iterm getInst]] >= 0} {
        error "[[$iterm getInst] getName] has more than one tied input"
      }
      lappend folds [$iterm getInst] $key $flavour
    }
  }
}

foreach {inst key flavour} $folds {
  lassign [dict get $fold_rules $key] base pin_map
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # an AND whose inputs share a net needs one input fewer
  set old_pins {}
  set sources {}
  foreach {new_pin old_pin} $pin_map {
    set net [dict get $nets $old_pin]
    if {$net in $sources} continue
    lappend sources $net
    lappend old_pins $old_pin
  }
  if {$base eq "AND3x1" && [llength $old_pins] == 2} {
    set base AND2x2
    set pin_map [list A [lindex $old_pins 0] B [lindex $old_pins 1]]
  }

  set name [$inst getName]
  lassign [$inst getLocation] x y
  set output [dict get $nets Y]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {new_pin old_pin} $pin_map {
    [$inst findITerm $new_pin] connect [dict get $nets $old_pin]
  }
  [$inst findITerm Y] connect $output
}
puts "eco fold: [expr {[llength $folds] / 3}] cells with a tied input folded"

# Combinational cells whose outputs reach no load and no port are removed, and so are the cells
# that then feed nothing, until none is left.
proc remove_unread {} {
  set removed {}
  set candidates [lmap inst [[block] getInsts] {$inst getName}]
  while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
      set outputs 0
      set read 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getBTermCount] > 0} {
          set read 1
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set read 1
          }
        }
      }
      if {$outputs == 0 || $read} continue
      lappend removed [$inst getName]
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [[$iterm getInst] getName]
          }
        }
      }
    }
    set candidates [lsort -unique $next]
  }
  return $removed
}
set removed [remove_unread]
puts "eco unread: [llength $removed] cells removed ([join [lrange $removed 0 19] {, }])"

set touched {}
dict for {name pins} [connections] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched [[block] findInst $name]
  }
}
unset before

# New flops join the chain of their clock whose nearest flop lies closest, at most an even
# share of them a chain, each behind that nearest flop.
set chains {}
set domain_chains {}
for {set chain 0} {[[block] findBTerm scan_out\[$chain\]] ne "NULL"} {incr chain} {
  set members [chain_members $chain]
  dict set chains $chain $members
  dict lappend domain_chains [clock_root [[lindex $members 0] findITerm CLK]] $chain
}
set new_flops {}
set input [open $::env(ECO_NEW_FLOPS)]
while {[gets $input name] >= 0} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
    error "new flop $name is missing or already stitched"
  }
  dict lappend new_flops [clock_root [$inst findITerm CLK]] $inst
}
close $input

set added {}
dict for {root insts} $new_flops {
  set own [dict get $domain_chains $root]
  set share [expr {([llength $insts] + [llength $own] - 1) / [llength $own]}]
  foreach inst $insts {
    set best ""
    foreach chain $own {
      if {[dict exists $added $chain] && [dict get $added $chain] >= $share} continue
      set members [dict get $chains $chain]
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $inst [lindex $members $index]]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set place [list $chain $index]
        }
      }
    }
    lassign $place chain index
    set members [dict get $chains $chain]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [block] "scan_[$inst getName]"]
    }
    if {$index == [llength $members] - 1} {
      set next [chain_tail $chain]
    } else {
      set next [[lindex $members [expr {$index + 1}]] findITerm SI]
    }
    [$inst findITerm SI] connect [$next getNet]
    $next disconnect
    $next connect [$output getNet]
    dict set chains $chain [linsert $members [expr {$index + 1}] $inst]
    dict incr added $chain
  }
}

# chains as the scan check reads them, the first synchronizer stages as routed
set report [open $reports/scan_chains.txt w]
set base_report [open $::env(ECO_BASE_CHAINS)]
while {[gets $base_report line] >= 0} {
  if {[string match first_stage* $line]} {
    puts $report $line
  }
}
close $base_report
dict for {chain members} $chains {
  if {[chain_members $chain] ne $members} {
    error "chain $chain does not trace as stitched"
  }
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    incr length [distance [lindex $members [expr {$index - 1}]] [lindex $members $index]]
  }
  puts $report [format "chain %2d clock %-8s flops %5d length_um %8.1f first %s last %s moved 0" \
    $chain [clock_root [[lindex $members 0] findITerm CLK]] [llength $members] [um $length] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "eco scan: [dict size $added] chains took new flops ([join [dict values $added] {, }])"

# Cells that the change kept can stand where their old logic was, far from their new nets. Every
# touched cell goes to the median of the pins it connects to, over a few sweeps, before legal placement.
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set movable [lmap inst $touched {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set inst
}]
for {set sweep 0} {$sweep < 4} {incr sweep} {
  foreach inst $movable {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [median $xs] [median $ys]
    }
  }
}
puts "eco placement: [llength $movable] of [llength $touched] touched cells moved to their nets"

# The netlist update hangs a flop on any leaf of its clock branch, up to 150 um away. Each touched
# flop takes the leaf net of its branch nearest to it, and moves among that leaf's flops, since a
# branch's leaves can all lie far from where the flop's data pins pull it.
proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [[driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[lindex [input_terms $inst] 0] getNet]
  }
  error "clock net [$net getName] is too deep"
}

set leaves {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops} {
    dict lappend leaves [clock_branch $net] [list $net [$source getInst]]
  }
}
set moved_clocks 0
foreach inst $touched {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set branch [clock_branch [$pin getNet]]
  set best ""
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf net buffer
    set gap [distance $inst $buffer]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set nearest $net
    }
  }
  if {$nearest ne [$pin getNet]} {
    $pin disconnect
    $pin connect $nearest
    incr moved_clocks
  }
  set xs {}
  set ys {}
  foreach iterm [$nearest getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$other getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    $inst setLocation [median $xs] [median $ys]
  }
}
puts "eco clocks: $moved_clocks touched flops moved to their nearest clock leaf, every touched flop among its leaf's flops"

# a leaf that gave up all its flops leaves its buffer unread
set kept_names [lmap inst $touched {$inst getName}]
set removed [remove_unread]
puts "eco unread: [llength $removed] cells removed after the clock moves ([join $removed {, }])"
set touched [lmap name $kept_names {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]

# Place and route the change, then repair it at both corners. Setup repair changes a few cells
# at a time on failing paths, and hold repair pads only the ends that miss its margin, so the
# cells of paths that the change does not touch stay as routed.
set summary $reports/eco.txt
file delete $summary
set result [eco_place_and_route]
set file [open $summary a]
puts $file "# placed and routed: $result"
close $file
slack_summary $summary "after the change, on the global routes"
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  -scenes slow > $reports/eco_change_paths.txt

# The repairs may only change the touched cells and the nets between them, since the untouched
# paths read worse on global routes than they are on their routed wires.
set touched_names [dict create]
foreach inst $touched {
  dict set touched_names [$inst getName] 1
}
set held {}
foreach inst [[block] getInsts] {
  if {[dict exists $touched_names [$inst getName]] || [$inst isDoNotTouch]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst setDoNotTouch 1
  lappend held $inst
}

repair_design
lappend counts design [logic_cells]
eco_repair_setup $::env(SETUP_SLACK_MARGIN)
lappend counts setup [logic_cells]
with_delay_cells {
  eco_repair_hold $::env(HOLD_SLACK_MARGIN)
}
lappend counts hold [logic_cells]
foreach inst $held {
  $inst setDoNotTouch 0
}
set result [eco_place_and_route]
global_route -end_incremental
set file [open $summary a]
puts $file "# repaired: $result"
puts $file [cells_added $counts]
puts $file [memory_hold]
close $file
slack_summary $summary "after repair, on the global routes"
check_placement -verbose

write_stage eco_global_route
