source [file dirname [info script]]/setup.tcl
read_stage 6_scan_swap
read_constraints

# Room for the late change: the cells that take the P2 terms are padded, which keeps
# free area around them for the threshold logic that the change adds.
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
foreach inst [[block] getInsts] {
  if {![regexp $::env(LATE_CHANGE_REGISTERS) [string map {\\ ""} [$inst getName]]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend late_change {*}[loads [$iterm getNet]]
    }
  }
}
set list [open $results/late_change.txt w]
puts $list [join [lsort -unique $late_change] \n]
close $list
pad_late_change

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_stage 7_global_place
