# tester clocks, 100 MHz on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The timer passes no edge through a clock gate whose test enable is held, so the open gates get a clock of
# their own that follows the core clock.
create_generated_clock -name clk_gated -source [get_ports clk] -combinational \
  [get_pins -of_objects [get_cells *.u_icg] -filter "direction == output"]
set_clock_uncertainty -setup 300 [get_clocks clk_gated]
set_clock_uncertainty -hold 8 [get_clocks clk_gated]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Shift mode holds the test enable high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The pixel port's 4 fF row of the limits holds in functional mode only; in shift mode every port
# takes the 5 fF of the limits' default row, and sign-off's sdc check asks for at least that.
set_load 5 [all_outputs]
set_load 10 [get_ports {out_valid out_data[*] out_band_start out_frame_start}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# core domain ports, reset and scan enable included
set core_in [get_ports {in_valid in_data[*] in_band_start in_frame_start out_ready rst_n scan_en}]
set core_out [get_ports {in_ready out_valid out_data[*] out_band_start out_frame_start}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register domain ports, reset included
set host_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set host_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max 3000 $host_in
set_input_delay {*}$host -min 0 $host_in
set_output_delay {*}$host -max 3000 $host_out
set_output_delay {*}$host -min 0 $host_out

# scan ports
# The chains of a domain stay within it: the register domain shifts on chain 15 and the core on the others.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$host -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$host -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[15]}]

# crossings
# No chain passes from one domain to the other, so the tester clocks need no phase relation. The
# functional crossings keep the bound of the core cycle that they have in functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks {clk clk_gated}] -to [get_clocks reg_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks {clk clk_gated}]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks {clk clk_gated}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks {clk clk_gated}]
