source [file dirname [info script]]/setup.tcl
read_stage 8_scan_stitch
read_constraints
pad_late_change
estimate_parasitics -placement

# port buffers, then slew, load and fanout, including the scan_en tree
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
set report [open $reports/detail_place.txt w]
puts $report "wns_ps [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $report
# free area around the late-change cells against the average, over bins mostly of rows
set bin [dbu $::env(LATE_CHANGE_BIN)]
set row_area {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / $bin}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    dict incr row_area "[expr {$x / $bin}] $y" [expr {($end - $x) * [$box dy]}]
  }
}
set cell_area {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} continue
  dict incr cell_area "[expr {[$box xCenter] / $bin}] [expr {[$box yCenter] / $bin}]" [expr {[$box dx] * [$box dy]}]
}
set list [open $results/late_change_units.txt]
set late_bins {}
foreach line [split [string trim [read $list]] \n] {
  regexp {^(\S+) (.*)$} $line -> unit name
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set key "[expr {[$box xCenter] / $bin}] [expr {[$box yCenter] / $bin}]"
  dict set late_bins all $key 1
  dict set late_bins $unit $key 1
}
close $list
set free_all {}
set free_late {}
dict for {key area} $row_area {
  if {$area < 0.5 * $bin * $bin} continue
  set free [expr {1.0 - double([expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]) / $area}]
  lappend free_all $free
  dict for {group keys} $late_bins {
    if {[dict exists $keys $key]} {
      dict lappend free_late $group $free
    }
  }
}
set average [expr {[tcl::mathop::+ {*}$free_all] / [llength $free_all]}]
set report [open $reports/detail_place.txt a]
puts $report [format "free_area_average_pct %.1f" [expr {100 * $average}]]
dict for {group values} $free_late {
  set late [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set name [expr {$group eq "all" ? "late_change" : "late_change_$group"}]
  puts $report [format "free_area_%s_pct %.1f in %d bins, %.2f of the average" $name [expr {100 * $late}] [llength $values] [expr {$late / $average}]]
}
close $report

report_worst_slack -max
report_tns
report_design_area

write_stage 9_detail_place
write_def $results/place.def
