source [file dirname [info script]]/route_setup.tcl
read_scenes 16_fill

# Database, DEF and netlist are written ahead of extraction, which drops the router's patches.
write_stage final
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

set summary $reports/final.txt
file delete $summary
slack_summary $summary "extracted"

# cells by kind, memories, taps and fillers apart
set kinds {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds memories
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr kinds fillers
  } elseif {[string match TAPCELL* $name]} {
    dict incr kinds taps
  } elseif {[string match BUF* $name]} {
    dict incr kinds buffers
  } elseif {[string match HB* $name]} {
    dict incr kinds delay_cells
  } elseif {[string match INV* $name]} {
    dict incr kinds inverters
  } elseif {[$master isSequential]} {
    dict incr kinds sequential
  } else {
    dict incr kinds logic
  }
}
set report [open $summary a]
puts $report [memory_hold]
puts $report [format "wire_length_um %.0f" [wire_length]]
foreach kind {logic buffers delay_cells inverters sequential memories taps fillers} {
  puts $report [format "%-11s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
close $report

report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  -scenes slow > $reports/final_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack -digits 1 \
  > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 1 > $reports/final_clock_skew.txt
report_design_area
