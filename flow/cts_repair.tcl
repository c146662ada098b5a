source [file dirname [info script]]/route_setup.tcl
read_scenes 10_clock_tree
pad_late_change
estimate_parasitics -placement

set summary $reports/cts_repair.txt
file delete $summary
slack_summary $summary "after the tree"

# slew and load, then setup at SS, then hold at both corners
set counts [list tree [llength [[block] getInsts]]]
repair_design
lappend counts design [llength [[block] getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
lappend counts setup [llength [[block] getInsts]]
repair_hold
lappend counts hold [llength [[block] getInsts]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_summary $summary "after repair and legalization"

set report [open $summary a]
puts $report [cells_added $counts]
puts $report [memory_hold]
close $report

report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  -scenes slow > $reports/cts_repair_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  > $reports/cts_repair_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_repair_electrical.txt
report_design_area

write_stage 11_cts_repair
