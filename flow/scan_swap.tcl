source [file dirname [info script]]/setup.tcl
read_stage 5_taps

# Every DFFHQN becomes the SDFH of its size and Vt, which holds D as DFFHQN does
# with SE low. The instance is made anew with its name, place and nets.
set libs [[ord::get_db] getLibs]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  [[block] findBTerm scan_en] connect $scan_enable
}

proc find_master {name} {
  foreach lib $::libs {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

set swapped 0
set others {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr others $master
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create [block] [find_master SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  incr swapped
}
global_connect

# clock gates and macros stay, and any other sequential cell has no scan twin
dict for {master count} $others {
  if {![string match ICG* $master]} {
    error "$count instances of $master have no scan twin"
  }
}
puts "scan swap: $swapped flops"
set report [open $reports/scan_swap.txt w]
puts $report "swapped $swapped"
dict for {master count} $others {
  puts $report "kept $master $count"
}
close $report

write_stage 6_scan_swap
