source [file dirname [info script]]/route_setup.tcl
read_scenes 11_cts_repair
pad_late_change

# Use of each layer's capacity in the gcells, in bands (gcells under macros and straps count
# as full). The router may end with gcells over the capacity that the adjustments leave, as
# long as the tracks exist, so the stage checks that itself.
proc congestion_map {} {
  set grid [[block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set map {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} continue
    set bands {0 0 0 0 0}
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set capacity [$grid getCapacity $layer $x $y]
        set usage [$grid getUsage $layer $x $y]
        if {$capacity <= 0} continue
        set share [expr {$usage / $capacity}]
        set band [expr {$share > 1.0 ? 4 : $share == 1.0 ? 3 : $share >= 0.8 ? 2 : $share >= 0.5 ? 1 : 0}]
        lset bands $band [expr {[lindex $bands $band] + 1}]
      }
    }
    dict set map [$layer getName] $bands
  }
  return $map
}

proc write_map {file title map} {
  set report [open $file a]
  puts $report "# $title: gcells under 50% of their capacity, 50 to 80%, 80 to 100%, full, over"
  set over 0
  dict for {layer bands} $map {
    puts $report [format "%-3s %8d %8d %8d %8d %8d" $layer {*}$bands]
    incr over [lindex $bands 4]
  }
  close $report
  if {$over} {
    error "$over gcells over capacity $title"
  }
}

# signals up to M7 and clocks from M4; M8 and M9 carry the grid alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back on each layer for the detailed router
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/congestion.rpt -verbose

set summary $reports/global_route.txt
file delete $summary
write_map $summary "first routes" [congestion_map]
estimate_parasitics -global_routing
slack_summary $summary "on the global routes"

# the routed wires move slack, so setup and hold are repaired once more
global_route -start_incremental
set counts [list route [llength [[block] getInsts]]]
repair_design
lappend counts design [llength [[block] getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
lappend counts setup [llength [[block] getInsts]]
repair_hold
lappend counts hold [llength [[block] getInsts]]
detailed_placement
check_placement -verbose
global_route -end_incremental

write_map $summary "after repair" [congestion_map]
estimate_parasitics -global_routing
slack_summary $summary "after repair on the global routes"
set report [open $summary a]
puts $report [cells_added $counts]
puts $report [memory_hold]
close $report

# ASAP7 has no antenna rules, so this counts nothing unless the LEF gains some
set antennas [check_antennas -report_file $reports/antennas.txt]
set report [open $summary a]
puts $report "antenna violations $antennas"
close $report

report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  -scenes slow > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  > $reports/global_route_hold_paths.txt
report_design_area

write_stage 12_global_route
