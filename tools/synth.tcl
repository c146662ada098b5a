set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
set_thread_count $::env(SYN_THREADS)

# libraries: the first sets the units, so the cells come before the memories
foreach lib $::env(SYN_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYN_LEFS)
flow_source $::env(SYN_RC)

# Flops are limited to those with a scan twin (DFFHQN, swapped for SDFH after the floorplan). The weak
# cells are barred as in the layout flow, so that repair can resize whatever synthesis picks.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
}

read_rtl -top $top {*}$::env(SYN_RTL)

# Registers stay as written and keep their polarity, so that the sign-off check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

# Every instantiated clock gate stays, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength [get_cells -hierarchical *.u_icg]]"

# Port budgets count from the mean clock arrival at the registers, so the depth of the tree is left out.
set_layout_estimate -figures {latency 0}

synthesize -stages $out/stages
report_results
report_results > $out/$top.results.rpt
report_cell_usage > $out/$top.cells.rpt
report_estimate > $out/$top.estimate.rpt
report_checks -path_count 20 > $out/$top.paths.rpt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
