source [file dirname [info script]]/setup.tcl
read_libraries
read_verilog $::env(ECO_SYNTH)
link_design $::env(DESIGN_NAME)

# The new netlist takes the scan of the routed database, so that only the change differs:
# every flop of a chain becomes the scan flop of its routed master, on its own place in the
# same chain. New flops become scan flops too, and are stitched after placement.
proc base {name} {
  regsub {\$.*$} $name {}
}

set libs [[ord::get_db] getLibs]
proc find_master {name} {
  foreach lib $::libs {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

set chains {}
set routed_master {}
set input [open $::env(ECO_CHAINS)]
while {[gets $input line] >= 0} {
  lassign [split $line \t] chain position name master
  dict lappend chains $chain [base $name]
  dict set routed_master [base $name] $master
}
close $input

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  [[block] findBTerm scan_en] connect $scan_enable
}

set flop_of {}
set new_flops {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set name [$inst getName]
  set key [base $name]
  if {[dict exists $routed_master $key]} {
    set scan_master [dict get $routed_master $key]
  } else {
    set scan_master SDFHx${size}_ASAP7_75t_$vt
    lappend new_flops $name
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] [find_master $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  dict set flop_of $key $scan
}

proc connect_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    # the RTL ties scan_out low until the chains exist
    set loads [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# chains in their routed order
dict for {chain members} $chains {
  set previous [[[block] findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [block] scan_in\[$chain\]]
    [[block] findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach key $members {
    if {![dict exists $flop_of $key]} {
      error "the new netlist has no register $key of chain $chain"
    }
    set inst [dict get $flop_of $key]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_port scan_out\[$chain\] $previous
}

set file [open $::env(ECO_NEW_FLOPS) w]
foreach name $new_flops {
  puts $file $name
}
close $file
puts "eco netlist: [dict size $flop_of] scan flops, [llength $new_flops] of them new"
write_verilog $::env(ECO_SCAN_NETLIST)
