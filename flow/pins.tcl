source [file dirname [info script]]/setup.tcl
read_stage 2_macros

set core [[block] getCoreArea]
set die [[block] getDieArea]
set centre_x [um [$die xCenter]]
set centre_y [um [$die yCenter]]
set pin_pitch [expr {$::env(PIN_TRACKS) * [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# pin gap of the south row: the space between its macros that takes the die centre
set south {}
foreach inst [macros] {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [dbu 1]} {
    lappend south [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set gap ""
set south [lsort -real -index 0 $south]
for {set i 1} {$i < [llength $south]} {incr i} {
  set x0 [lindex $south $i-1 1]
  set x1 [lindex $south $i 0]
  if {$x1 - $x0 > $::env(MACRO_PIN_GAP) - 1 && ($gap eq "" || abs(($x0 + $x1) / 2 - $centre_x) < abs([tcl::mathop::+ {*}$gap] / 2 - $centre_x))} {
    set gap [list $x0 $x1]
  }
}
if {$gap eq ""} {
  error "the south row has no pin gap"
}

# opening between the macros of the east column, for the outputs
set column {}
foreach inst [macros] {
  set box [$inst getBBox]
  if {[$core xMax] - [$box xMax] < [dbu 1]} {
    lappend column [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set column [lsort -real -index 0 $column]
set opening [list [um [$core yMin]] [um [$core yMax]]]
set widest 0
for {set i 1} {$i < [llength $column]} {incr i} {
  set y0 [lindex $column $i-1 1]
  set y1 [lindex $column $i 0]
  if {$y1 - $y0 > $widest} {
    set widest [expr {$y1 - $y0}]
    set opening [list $y0 $y1]
  }
}

proc span {count centre low high} {
  set half [expr {$count * $::pin_pitch / 2}]
  set centre [expr {min(max($centre, $low + $half), $high - $half)}]
  format "%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]
}

# clock at the south centre, on an M5 track
lassign [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX] first second
set track [um $first]
set m5_pitch [expr {[um $second] - $track}]
set clock_x [expr {$track + round(($centre_x - $track) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.384} -force_to_die_boundary

set inputs [port_names in_*]
set outputs [port_names out_*]
set south_pins {}
foreach port [port_names *] {
  if {$port ni $inputs && $port ni $outputs && $port ne "clk"} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $inputs -region left:[span [llength $inputs] $centre_y 0 [um [$die yMax]]]
set_io_pin_constraint -pin_names $outputs -region right:[span [llength $outputs] $centre_y {*}$opening]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format "%.3f-%.3f" {*}$gap]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

set report [open $reports/pins.txt w]
puts $report [format "west_inputs %d %s" [llength $inputs] [span [llength $inputs] $centre_y 0 [um [$die yMax]]]]
puts $report [format "east_outputs %d %s" [llength $outputs] [span [llength $outputs] $centre_y {*}$opening]]
puts $report [format "south %d %.3f-%.3f" [llength $south_pins] {*}$gap]
puts $report [format "clk %.3f" $clock_x]
close $report

write_stage 3_pins
