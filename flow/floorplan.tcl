source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

# synthesized area, cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core of the target utilization, 3:2 wide, on the site and row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_width * $::env(CORE_ASPECT_RATIO)}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]

# margin for the pins, in whole rows and sites
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x1 [expr {$margin_x + $sites * $site_width}]
set core_y1 [expr {$margin_y + $rows * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [[block] getCoreArea]
set die [[block] getDieArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set report [open $reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $report [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "macros %d" [llength [macros]]]
puts $report [format "utilization_pct %.2f" $utilization]
close $report
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $utilization]

write_stage 1_floorplan
