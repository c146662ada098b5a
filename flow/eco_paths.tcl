source [file dirname [info script]]/route_setup.tcl

# Timing through the signal nets that the late change lengthened or added, at one corner a session:
# setup at the slow corner, hold at the fast one. Every net of the list must be found and timed.
set corner $::env(PATH_CORNER)
switch -- $corner {
  SS {set side max}
  FF {set side min}
  default {error "PATH_CORNER is $corner, not SS or FF"}
}
set longest $::env(PATH_LONGEST)

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(PATH_DATABASE)

# wire values as in the final stage
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PATH_SPEF)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the nets, largest growth first
set file [open $::env(PATH_NETS)]
set nets {}
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    error "unreadable line in $::env(PATH_NETS): $line"
  }
  lappend nets $fields
}
close $file
if {[llength $nets] == 0} {
  error "no nets in $::env(PATH_NETS)"
}

# the driver of a net in the database, as a timing pin
proc driver {name} {
  set net [[block] findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [sta::db_to_sta_pin $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [get_ports [$term getName]]
    }
  }
  error "net $name has no driver"
}

set out [open $::env(PATH_OUT) w]
puts $out "corner $corner, [expr {$side eq "max" ? "setup" : "hold"}] slack at the driver of each net (ps)"
puts $out [format "%-44s %-13s %9s %-44s %9s" net class growth driver slack]
set timed 0
set timed_slacks {}
set unconstrained 0
set worst ""
set bins [dict create]
foreach entry $nets {
  lassign $entry name class growth
  set pin [driver $name]
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    # what the net carries: the ports in its fanin, or a constant where there are none
    incr unconstrained
    set sources [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
      if {![$start is_top_level_port]} continue
      get_full_name $start
    }]]
    set shown "unconstrained, from [expr {[llength $sources] ? [join $sources ,] : {no port}}]"
  } else {
    incr timed
    lappend timed_slacks [list $entry $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
    set bin [expr {$slack < 0 ? "below 0" : $slack < 20 ? "0 to 20" : $slack < 50 ? "20 to 50" \
      : $slack < 100 ? "50 to 100" : "100 or more"}]
    dict incr bins $bin
    set shown [format %.1f $slack]
  }
  puts $out [format "%-44s %-13s %9.1f %-44s %9s" $name $class $growth [get_full_name $pin] $shown]
}
puts $out ""
puts $out "nets [llength $nets], timed $timed, unconstrained $unconstrained"
foreach bin {"below 0" "0 to 20" "20 to 50" "50 to 100" "100 or more"} {
  set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  puts $out [format "  slack %-12s %6d" $bin $count]
}
if {$worst ne ""} {
  puts $out [format "worst %.1f ps through %s" [lindex $worst 1] [lindex $worst 0]]
}
puts $out ""

# the worst path through each of the longest nets and each of the nets of least slack
proc trace {out title entries} {
  puts $out $title
  foreach entry $entries {
    lassign $entry name class growth
    set ends [find_timing_paths -through [driver $name] -path_delay $::side -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $out [format "%-44s %9.1f um  no constrained path" $name $growth]
      continue
    }
    set end [lindex $ends 0]
    puts $out [format "%-44s %9.1f um  slack %8.1f  from %s  to %s" $name $growth [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $out ""
}
trace $out "worst path through each of the $longest nets of largest growth" [lrange $nets 0 [expr {$longest - 1}]]
set least [lsort -real -index 1 $timed_slacks]
trace $out "worst path through each of the $longest nets of least slack" \
  [lmap pair [lrange $least 0 [expr {$longest - 1}]] {lindex $pair 0}]
close $out
puts "[llength $nets] nets traced at $corner, worst [lindex $worst 1] ps"
