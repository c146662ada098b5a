source flow/setup.tcl

# A placed tree is timed on estimated wires. A routed database is timed on its extracted
# wires, since the estimate runs every clock wire on M5 and reads long wires of the upper
# levels as far slower than they route.
set routed [info exists ::env(CLOCK_DATABASE)]
if {$routed} {
  read_libraries
  read_db $::env(CLOCK_DATABASE)
} else {
  read_stage $::env(CLOCK_STAGE)
}
set ::clock_tree_built 1
read_constraints
if {$routed} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/clock_report.spef
  read_spef $reports/clock_report.spef
} else {
  estimate_parasitics -placement
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set failures {}
set misses {}

# clock pins of flops and SRAMs; clock gates are no sinks
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend failures "[get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "sram" : "flop"}]
  lappend sinks [list $pin $kind [get_name [lindex $clocks 0]]]
}

# SRAMs whose clock pin has no clock at all
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend failures "[get_full_name $pin] is not clocked"
    }
  }
}

proc arrivals {} {
  set found {}
  foreach sink $::sinks {
    lassign $sink pin kind clock
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend ::failures "[get_full_name $pin] has no arrival"
      continue
    }
    dict lappend found $clock [list $arrival $kind [get_full_name $pin]]
  }
  return $found
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]]
  list [lindex $sorted 0 0] [expr {$sum / [llength $entries]}] [lindex $sorted end 0] $sorted
}

# The limits hold for the tree itself; the late derate of the constraints is shown beside it.
set derated [arrivals]
unset_timing_derate
set nominal [arrivals]

# every sink with its arrival, for the balancing of a later change
set sink_file [open $reports/clock_sinks.tsv w]
dict for {clock entries} $nominal {
  foreach entry $entries {
    lassign $entry arrival kind pin
    puts $sink_file [format "%s\t%s\t%s\t%.1f" $clock $kind $pin $arrival]
  }
}
close $sink_file

set output [open $reports/clock_report.txt w]
puts $output [format "%-8s %6s %5s %8s %8s %8s %8s %12s %12s  %s" \
  clock flops srams min_ps mean_ps max_ps skew_ps max_late_ps skew_late_ps verdict]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  if {![dict exists $nominal $clock]} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  set entries [dict get $nominal $clock]
  lassign [spread $entries] early mean late sorted
  lassign [spread [dict get $derated $clock]] late_early late_mean late_late
  set skew [expr {$late - $early}]
  set flops [llength [lsearch -all -index 1 $entries flop]]
  set srams [llength [lsearch -all -index 1 $entries sram]]
  set verdict pass
  if {$late > $insertion_limit} {
    set verdict fail
    lappend misses [format "clock %s: insertion %.1f ps over %s" $clock $late $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict fail
    lappend misses [format "clock %s: skew %.1f ps over %s" $clock $skew $skew_limit]
  }
  puts $output [format "%-8s %6d %5d %8.1f %8.1f %8.1f %8.1f %12.1f %12.1f  %s" $clock $flops $srams \
    $early $mean $late $skew $late_late [expr {$late_late - $late_early}] $verdict]

  # extremes, and where flops and SRAMs stand
  foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    puts $output [format "  %8.1f %-4s %s" {*}$entry]
  }
  foreach kind {flop sram} {
    set group [lsearch -all -inline -index 1 $sorted $kind]
    if {[llength $group]} {
      puts $output [format "  %ss from %.1f to %.1f ps" $kind [lindex $group 0 0] [lindex $group end 0]]
    }
  }
}

foreach failure [concat $failures $misses] {
  puts $output "FAIL $failure"
}
puts $output [expr {[llength $failures] + [llength $misses] ? "clock report: FAIL" : "clock report: pass"}]
close $output

# A report of a routed tree may stand with limits missed, to be judged against the open items;
# a sink without a clock or an arrival always stops it.
if {[llength $failures] || ([llength $misses] && ![info exists ::env(CLOCK_REPORT_ONLY)])} {
  error "clock report: [llength $failures] failures and [llength $misses] limits missed, see $reports/clock_report.txt"
}
