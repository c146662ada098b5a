source [file dirname [info script]]/setup.tcl
read_db $results/$::env(FILL_FROM).odb

filler_placement $::env(FILL_CELLS)

# supplies of every cell, fillers included, by the rules of the grid stage
global_connect

set kinds {POWER VDD GROUND VSS}
set fillers 0
set wrong {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {![dict exists $kinds $kind]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $kinds $kind]} {
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_placement -verbose

set report [open $reports/fill.txt w]
puts $report "fillers $fillers"
puts $report "supply pins off their net [llength $wrong]"
foreach pin [lrange $wrong 0 19] {
  puts $report "  $pin"
}
close $report
if {[llength $wrong]} {
  error "[llength $wrong] supply pins are not on their net, first [lindex $wrong 0]"
}

write_stage 16_fill
