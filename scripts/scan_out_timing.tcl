# Functional-mode timing of the paths to scan_out that the false path of constraints/func.sdc leaves out.
#
# The routed layout is timed at one corner, on its extracted wires, with a run-time copy of the
# functional constraints from which the one false path to scan_out is removed, so that each
# scan_out port keeps the output delay that func.sdc gives it (0 ps on its own clock, at the mean
# clock arrival). Each of the 16 ports must have a setup and a hold path, setup slack at or above
# 0 at SS and hold slack at or above 0 at SS and FF. A port without a path fails.
#
# SCAN_OUT_DATABASE  routed database (final.odb)
# SCAN_OUT_SPEF      its extracted parasitics
# SCAN_OUT_CORNER    SS or FF
# SCAN_OUT_REPORT    report file; its last line is PASS or FAIL
# SCAN_OUT_BAD       if set, the output delay of the clk ports is raised to 790 ps, and the check must fail
source [file dirname [info script]]/../flow/route_setup.tcl

set corner $::env(SCAN_OUT_CORNER)
if {$corner ni {SS FF}} {
  error "SCAN_OUT_CORNER is $corner, not SS or FF"
}
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(SCAN_OUT_DATABASE)
source $::platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(SCAN_OUT_SPEF)

# the functional constraints without the false path to scan_out
set exception {set_false_path -to [get_ports {scan_out[*]}]}
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set found [lsearch -all -exact $lines $exception]
if {[llength $found] != 1} {
  error "[llength $found] lines of $::env(SDC_FILE) read '$exception', not one"
}
set report_file $::env(SCAN_OUT_REPORT)
set copy [file rootname $report_file].sdc
set file [open $copy w]
puts $file [join [lreplace $lines [lindex $found 0] [lindex $found 0]] \n]
close $file
set ::clock_tree_built 1
read_sdc $copy

set ports [get_ports {scan_out[*]}]
if {[llength $ports] != 16} {
  error "[llength $ports] scan_out ports, not 16"
}
if {[info exists ::env(SCAN_OUT_BAD)]} {
  set core_ports [lsearch -all -inline -not -exact [lmap port $ports { get_full_name $port }] {scan_out[15]}]
  set_output_delay {*}[at_mean_arrival clk] -max 790 [get_ports $core_ports]
}

set report [open $report_file w]
puts $report "functional mode at $corner, [file tail $::env(SCAN_OUT_DATABASE)] with [file tail $::env(SCAN_OUT_SPEF)],\
  constraints $::env(SDC_FILE) without '$exception'"
puts $report [format "%-14s %-8s %10s %10s" port clock "setup ps" "hold ps"]
set failed 0
set worst_setup ""
set worst_hold ""
foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
  set slacks {}
  set clock -
  foreach side {max min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks none
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} {
      lappend slacks none
      incr failed
      continue
    }
    # the slack is in the constraints' unit, ps
    set ps $slack
    lappend slacks [format %.1f $ps]
    set clock [get_full_name [get_property $path endpoint_clock]]
    if {$side eq "max" && $corner eq "SS"} {
      if {$ps < 0} { incr failed }
      if {$worst_setup eq "" || $ps < $worst_setup} { set worst_setup $ps }
    }
    if {$side eq "min"} {
      if {$ps < 0} { incr failed }
      if {$worst_hold eq "" || $ps < $worst_hold} { set worst_hold $ps }
    }
  }
  puts $report [format "%-14s %-8s %10s %10s" $port $clock {*}$slacks]
}
if {$corner eq "SS"} {
  puts $report [format "worst setup slack %.1f ps" $worst_setup]
}
puts $report [format "worst hold slack %.1f ps" $worst_hold]
foreach side {max min} {
  with_output_to_variable text { report_checks -to $ports -path_delay $side -format full_clock_expanded -digits 1 }
  puts $report "\nworst $side path\n$text"
}
if {$failed} {
  puts $report "FAIL $failed of 32 checks of the scan_out paths have no path or negative slack at $corner"
} else {
  puts $report "PASS every scan_out port meets setup and hold in functional mode at $corner"
}
close $report
