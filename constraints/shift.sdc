# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan test
# the tester holds scan_mode at 1 for the whole test. scan_en is left free,
# because it switches between shift and capture within the test's 10 ns
# period, so its paths to every scan enable and clock gate test enable are
# timed from the tester's input delay below.
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# transition limits
set_max_transition 120 [current_design]
set_max_transition -data_path 120 [all_clocks]
set_max_transition -clock_path 70 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# port budgets from the mean clock arrival
# the tester drives and samples every port at half the 10 ns shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# core ports
set core_in [get_ports {arr*_tdata* arr*_tvalid arr*_tlast dsp_credit* ret_data* ret_valid* ret_last* egr*_tready scan_mode scan_en scan_in[22:0]}]
set core_out [get_ports {arr*_tready dsp_data* dsp_valid* dsp_last* ret_credit* egr*_tdata* egr*_tvalid egr*_tlast scan_out[22:0]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# apb and its chain
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[23]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[23]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# each reset is asynchronous and enters a two-flop synchronizer of its own
# domain. one period of that clock bounds it, so a release reaches the first
# stage within a cycle, and hold is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings
# no chain mixes the clocks, so only functional paths cross, and they do not
# shift. one core period of this mode bounds them, as in functional mode.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
