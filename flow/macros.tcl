source [file dirname [info script]]/setup.tcl
read_stage 1_floorplan

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set channel [lindex $::env(MACRO_PLACE_CHANNEL) 0]
set pin_gap $::env(MACRO_PIN_GAP)
set sliver $::env(MACRO_SLIVER)

# sort the macros into their groups by master and instance name
set groups {}
foreach inst [macros] {
  # escaped names keep a backslash before each bracket
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  set key ""
  if {$master eq "fakeram_256x64"} {
    if {[regexp {u_agg[./].*g_tile\[(\d+)\][./].*u_mem_(ul|up|ur)} $name -> tile path]} {
      set key cost_${tile}_$path
    } elseif {[regexp {u_seam[./].*g_bp\[(\d+)\]} $name -> bank]} {
      set key bp_$bank
    } elseif {[regexp {u_seam[./].*g_store\[(\d+)\]} $name -> bank]} {
      set key store_$bank
    } elseif {[regexp {u_warp[./].*u_delay_(even|odd)} $name -> parity]} {
      set key delay_$parity
    }
  } elseif {$master eq "fakeram7_256x32"} {
    if {[regexp {u_census[./].*u_line_(left|right)} $name -> view]} {
      set key line_$view
    } elseif {[regexp {u_seam[./].*u_prev_disp} $name]} {
      set key prev_disp
    }
  }
  if {$key eq "" || [dict exists $groups $key]} {
    error "macro $name ($master) fits no place of the plan"
  }
  dict set groups $key $inst
}

proc macro {key} {
  if {![dict exists $::groups $key]} {
    error "no macro for $key in the netlist"
  }
  dict get $::groups $key
}

proc width {key} {
  um [[[macro $key] getMaster] getWidth]
}

proc height {key} {
  um [[[macro $key] getMaster] getHeight]
}

proc clock_pin {master} {
  set box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins face east (MY, R180) or west (R0, MX). Of the two, the clock pin goes to the side
# nearer the die centre; the origin then moves onto the next M4 track for the pins.
proc place {key x y side} {
  set inst [macro $key]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [clock_pin $master] pin_x pin_y
  set best ""
  foreach orient [expr {$side eq "east" ? {MY R180} : {R0 MX}}] {
    set clock_x [expr {$orient in {MY R180} ? $x + $width - $pin_x : $x + $pin_x}]
    set clock_y [expr {$orient in {MX R180} ? $y + $height - $pin_y : $y + $pin_y}]
    set distance [expr {hypot($clock_x - $::centre_x, $clock_y - $::centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $orient
      set pin_offset [expr {$orient in {MX R180} ? $height - $pin_y : $pin_y}]
    }
  }
  lassign [$::m4_grid getGridY] first second
  set track [um $first]
  set pitch [expr {[um $second] - $track}]
  set shift [expr {fmod($y + $pin_offset - $track, $pitch)}]
  if {$shift < 0} {
    set shift [expr {$shift + $pitch}]
  }
  if {$y > $::core_y0 + 1e-6} {
    set y [expr {$y - $shift}]
  } elseif {$shift > 1e-6} {
    set y [expr {$y + $pitch - $shift}]
  }
  $inst setOrient $chosen
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  dict set ::placed $key [list $x $y [expr {$x + $width}] [expr {$y + $height}] $chosen $side]
}

set m4_grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]

# Lay out a row west to east in back-to-back pairs: the first of a pair faces east across
# a channel to the second, and pairs abut on their pin-free sides.
proc row_width {keys} {
  set total 0.0
  set index 0
  foreach key $keys {
    set total [expr {$total + [width $key]}]
    if {$index % 2 == 0 && $index < [llength $keys] - 1} {
      set total [expr {$total + $::channel}]
    }
    incr index
  }
  return $total
}

proc place_row {keys x y} {
  set index 0
  foreach key $keys {
    place $key $x $y [expr {$index % 2 == 0 ? "east" : "west"}]
    set x [expr {$x + [width $key]}]
    if {$index % 2 == 0} {
      set x [expr {$x + $::channel}]
    }
    incr index
  }
}

# with an odd tile count the north row takes the extra tile
set tiles [expr {[llength [dict keys $groups cost_*]] / 3}]
set half [expr {($tiles + 1) / 2}]
set north {}
for {set tile 0} {$tile < $half} {incr tile} {
  lappend north cost_${tile}_ul cost_${tile}_up cost_${tile}_ur
}
set south_tiles {}
for {set tile [expr {$tiles - 1}]} {$tile >= $half} {incr tile -1} {
  lappend south_tiles $tile
}
set split [expr {([llength $south_tiles] + 1) / 2}]
set south_west {}
foreach tile [lrange $south_tiles 0 $split-1] {
  lappend south_west cost_${tile}_ur cost_${tile}_up cost_${tile}_ul
}
set south_east {}
foreach tile [lrange $south_tiles $split end] {
  lappend south_east cost_${tile}_ur cost_${tile}_up cost_${tile}_ul
}
set middle [list line_left line_right]
foreach key [lsort -dictionary [dict keys $groups bp_*]] {
  lappend middle $key
}
foreach key [lsort -dictionary [dict keys $groups store_*]] {
  lappend middle $key
}

# east column: the pixel delay pair from the north edge down, the previous-disparity
# row at the south edge, and the output pins between them at mid-height
set macro_height [height delay_even]
place delay_even [expr {$core_x1 - [width delay_even]}] [expr {$core_y1 - $macro_height}] west
# The pair stands a few tracks apart: flush, a wire onto the lower macro's top pin
# came too close to the obstruction of the upper one (M4 spacing, run R5).
set stack_gap $::env(MACRO_STACK_GAP)
place delay_odd [expr {$core_x1 - [width delay_odd]}] [expr {[lindex [dict get $placed delay_even] 1] - $macro_height - $stack_gap}] west
place prev_disp [expr {$core_x1 - [width prev_disp]}] $core_y0 west
set column_x [expr {$core_x1 - max([width delay_even], [width prev_disp])}]

# north row from the west edge
place_row $north $core_x0 [expr {$core_y1 - $macro_height}]

# South row: the pin gap sits at the die centre where the east column leaves room,
# else as far east as the column allows. A margin under the sliver width is closed up.
set west_width [row_width $south_west]
set east_width [row_width $south_east]
set gap_x [expr {min($centre_x - $pin_gap / 2, $column_x - $channel - $east_width - $pin_gap)}]
set south_x [expr {$gap_x - $west_width}]
if {$south_x - $core_x0 < $sliver} {
  set south_x $core_x0
}
place_row $south_west $south_x $core_y0
set gap_x0 [lindex [dict get $placed [lindex $south_west end]] 2]
place_row $south_east [expr {$gap_x0 + $pin_gap}] $core_y0
set gap_x1 [lindex [dict get $placed [lindex $south_east 0]] 0]

# Middle row: the census pair leaves a west region for the input pins, census and
# frame_ctrl, and the row stops short of the east column for the turn of the tile array.
set middle_width [row_width $middle]
set spare [expr {$column_x - $core_x0 - $middle_width}]
set middle_x [expr {$core_x0 + $spare / 2}]
if {$spare / 2 < $sliver} {
  error [format "middle row: %.1f um left for the west region and the turn, %.1f needed" $spare [expr {2 * $sliver}]]
}
set middle_y [expr {$core_y0 + ($core_y1 - $core_y0 - $macro_height) / 2}]
place_row $middle $middle_x $middle_y

# overlaps and the core
dict for {key box} $placed {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    error "$key lies outside the core"
  }
  dict for {other other_box} $placed {
    if {$other eq $key} continue
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 - 1e-6 && $u0 < $x1 - 1e-6 && $y0 < $v1 - 1e-6 && $v0 < $y1 - 1e-6} {
      error "$key overlaps $other"
    }
  }
}
if {[dict size $placed] != [llength [macros]]} {
  error "[expr {[llength [macros]] - [dict size $placed]}] macros left unplaced"
}

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The pin gap holds no cells, since its rows would be slivers without taps: the rows
# that cross it are split at its edges.
proc remove_rows {x0 y0 x1 y1} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [expr {($x0 - [$box xMin]) / $site_width}]
    set right [expr {([$box xMax] - $x1) / $site_width}]
    set right_x [expr {[$box xMax] - $right * $site_width}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create [block] ${name}_west $site [$box xMin] $y $orient HORIZONTAL $left $site_width
    }
    if {$right > 0} {
      odb::dbRow_create [block] ${name}_east $site $right_x $y $orient HORIZONTAL $right $site_width
    }
  }
}

set south_top [expr {$core_y0 + $macro_height + $::env(MACRO_ROWS_HALO_Y)}]
remove_rows [dbu $gap_x0] [dbu $core_y0] [dbu $gap_x1] [dbu $south_top]

set report [open $reports/macros.txt w]
dict for {key box} $placed {
  lassign $box x0 y0 x1 y1 orient side
  puts $report [format "%-14s %-40s %-6s %-5s %8.3f %8.3f %8.3f %8.3f" $key [[macro $key] getName] $orient $side $x0 $y0 $x1 $y1]
}
puts $report [format "pin_gap_um %.3f %.3f" $gap_x0 $gap_x1]
puts $report [format "middle_row_um %.3f %.3f west_region_um %.3f turn_um %.3f" \
  $middle_x [expr {$middle_x + $middle_width}] [expr {$middle_x - $core_x0}] [expr {$column_x - $middle_x - $middle_width}]]
close $report

write_stage 2_macros
