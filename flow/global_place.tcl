source [file dirname [info script]]/setup.tcl
read_stage 6_scan_swap
read_constraints

# Room for the late change: the cells that take the P2 terms, and those beside the census
# gradient's inputs, are padded, which keeps free area around them for the threshold logic
# and the gradient pipeline that the change adds.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          lappend found {*}[loads [$term getNet]]
        }
      }
    } elseif {![[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set late_change {}
set unit_of {}
foreach inst [[block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $::env(LATE_CHANGE_REGISTERS) $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [loads [$iterm getNet]] {
        lappend late_change $load
        if {![dict exists $unit_of $load]} {
          dict set unit_of $load [lindex [split $name .] 0]
        }
      }
    }
  }
}
set list [open $results/late_change.txt w]
puts $list [join [lsort -unique $late_change] \n]
close $list

# the unit of each padded cell, for the free-area figures of detailed placement
set list [open $results/late_change_units.txt w]
dict for {load unit} $unit_of {
  puts $list "$unit $load"
}
close $list

pad_late_change

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_stage 7_global_place
