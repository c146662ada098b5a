source [file dirname [info script]]/route_setup.tcl

set database $::env(HANDOFF_DATABASE)

if {[info exists ::env(HANDOFF_CORNER)]} {
  # timing model and parasitics of one corner
  set corner $::env(HANDOFF_CORNER)
  if {$corner ni {SS TT FF}} {
    error "HANDOFF_CORNER is $corner, not one of SS, TT and FF"
  }
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db $database
  set top [[block] getName]

  # wire values as in the final stage
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/${top}_$corner.spef
  read_spef $results/${top}_$corner.spef

  # The model is written from a run-time copy of the functional constraints without set_driving_cell.
  # With the driver kept, the model counts it on the clock port into every arc, and the top adds its own.
  set file [open $::env(SDC_FILE)]
  set lines [split [read $file] \n]
  close $file
  set model_sdc $reports/model_$corner.sdc
  set file [open $model_sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $file
  set ::clock_tree_built 1
  read_sdc $model_sdc

  write_timing_model -library_name ${top}_$corner -cell_name $top $results/${top}_$corner.lib

  # port paths of the block itself, beside the model
  set paths $reports/ports_$corner.txt
  report_clock_latency -digits 1 > $paths
  foreach side {max min} {
    report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 1000 -digits 1 >> $paths
    report_checks -path_delay $side -from [all_inputs] -format end -group_path_count 1000 -digits 1 >> $paths
  }
} else {
  # abstract, netlist and constraints
  read_libraries
  read_db $database
  set top [[block] getName]

  # fillers leave the netlist, as in the final stage
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $results/$top.v

  # The layout's supply pins are its M9 straps. The M8 straps join them here, so that a top grid can
  # connect on either layer. The database is not written back.
  foreach name {VDD VSS} {
    set pin [odb::dbBPin_create [[block] findBTerm $name]]
    set straps 0
    foreach wire [[[block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "$name has no M8 straps"
    }
    $pin setPlacementStatus FIRM
    puts "$name: $straps M8 straps added to its pins"
  }
  write_abstract_lef -bloat_occupied_layers $results/$top.lef

  # The constraints of both modes are copied unchanged, since the block was signed off with them.
  foreach sdc $::env(HANDOFF_SDC) {
    file copy -force $sdc $results/[file tail $sdc]
  }
}
