source [file dirname [info script]]/setup.tcl
read_libraries
read_db $::env(ECO_BASE)

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each chain is traced back from its scan output, through the buffers and inverters of hold
# repair, to its scan input. The flops are written from scan_in on.
set out [open $::env(ECO_CHAINS) w]
set chains 0
while {[set port [[block] findBTerm scan_out\[$chains\]]] ne "NULL"} {
  set net [$port getNet]
  set members {}
  set start [[block] findBTerm scan_in\[$chains\]]
  while {[$start getNet] ne $net} {
    set source [driver $net]
    if {$source eq ""} {
      error "chain $chains: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$source getMTerm] getName] eq "QN"} {
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $inputs] != 1} {
        error "chain $chains passes [$inst getName] ([$master getName])"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set position 0
  foreach inst [lreverse $members] {
    puts $out "$chains\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
    incr position
  }
  incr chains
}
close $out
puts "eco chains: $chains chains traced"
