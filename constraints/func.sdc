# core clock, 1.25 GHz
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock, 200 MHz
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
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

# Functional mode holds the test enable low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_data[*] out_band_start out_frame_start}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# pixel input, west edge
set west_in [get_ports {in_valid in_data[*] in_band_start in_frame_start}]
set_input_delay {*}$core -max 320 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 320 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# stitched output, east edge
set east_out [get_ports {out_valid out_data[*] out_band_start out_frame_start}]
set_input_delay {*}$core -max 400 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 400 $east_out
set_output_delay {*}$core -min 0 $east_out

# register port, south edge
set host_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max 2000 $host_in
set_input_delay {*}$host -min 0 $host_in
set_output_delay {*}$host -max 2000 $host_out
set_output_delay {*}$host -min 0 $host_out

# scan ports, with the chains of each domain as in shift mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$host 0 [get_ports {scan_in[15]}]
set_output_delay {*}$host 0 [get_ports {scan_out[15]}]
# The chains shift only with the enable high, in shift mode. With the enable low a scan input reaches no
# register, so the chain inputs are not timed here.
set_false_path -from [get_ports {scan_in[*]}]
# A scan output copies the last register of its chain, which nothing outside reads in functional mode.
set_false_path -to [get_ports {scan_out[*]}]

# resets
# Both resets are asserted asynchronously and enter a two-flop synchronizer. Each gets a delay of zero on
# its own clock, and a bound in place of the setup check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$host 0 [get_ports reg_rst_n]
# The resets are asynchronous, so only their delay to the first synchronizer stage is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers take the release in either cycle, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings
# The commit and status handshakes hold their payload while the request is high. Bounding the crossing
# to one core cycle keeps the payload ahead of the synchronized request.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
