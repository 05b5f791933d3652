# speed grade
# the core period and the port budgets of the grade, in ps, are parameters:
# the make variable GRADE exports them to the flow and the project's checks,
# and each sign-off configuration gives them to this mode as its variables.
# the 900 MHz grade is 1111, 445, 555 and 500; the 1 GHz grade 1000, 400,
# 500 and 450, each budget the same share of the period.
foreach param {RXB_PERIOD_PS RXB_LINK_PS RXB_ARRIVAL_PS RXB_EGRESS_PS} {
  if {![info exists ::env($param)] || ![string is double -strict $::env($param)]} {
    error "func.sdc: $param is not set to a number of ps (make GRADE=..., or the sign-off mode's vars)"
  }
}
set rxb_period $::env(RXB_PERIOD_PS)
set rxb_link_budget $::env(RXB_LINK_PS)
set rxb_arrival_budget $::env(RXB_ARRIVAL_PS)
set rxb_egress_budget $::env(RXB_EGRESS_PS)

# clocks
create_clock -name core_clk -period $rxb_period [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode off
# scan_en is 0 in functional operation. a layout flow that sets scan_free to 1
# leaves it free, so that its hold repair also covers the shift paths. its
# setup is then left untimed, because scan_en changes only in shift, which
# sign-off times at the 10 ns shift period. timed at the core period from
# the clock's mean arrival, it left a few hundred ps for the whole enable
# tree to the pclk flops and the clock gates' test enables.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# scan_mode is 0 whenever the block runs, and selects the synchronized resets
set_case_analysis 0 [get_ports scan_mode]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# processor links
set processor_in [get_ports {dsp_credit* ret_data* ret_valid* ret_last*}]
set processor_out [get_ports {dsp_data* dsp_valid* dsp_last* ret_credit*}]
set_input_delay {*}$core -max $rxb_link_budget $processor_in
set_input_delay {*}$core -min 0 $processor_in
set_output_delay {*}$core -max $rxb_link_budget $processor_out
set_output_delay {*}$core -min 0 $processor_out

# arrival ports
set arrival_in [get_ports -filter "direction == input" arr*]
set arrival_out [get_ports -filter "direction == output" arr*]
set_input_delay {*}$core -max $rxb_arrival_budget $arrival_in
set_input_delay {*}$core -min 0 $arrival_in
set_output_delay {*}$core -max $rxb_arrival_budget $arrival_out
set_output_delay {*}$core -min 0 $arrival_out

# egress ports
set egress_in [get_ports -filter "direction == input" egr*]
set egress_out [get_ports -filter "direction == output" egr*]
set_input_delay {*}$core -max $rxb_egress_budget $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max $rxb_egress_budget $egress_out
set_output_delay {*}$core -min 0 $egress_out

# apb
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# test ports
# chains 0 to 22 shift on core_clk and chain 23 on pclk. nothing shifts in
# this mode, so they get the arrival ports' budget of the grade.
set core_test_in [get_ports {scan_mode scan_en scan_in[22:0]}]
set core_test_out [get_ports {scan_out[22:0]}]
set_input_delay {*}$core -max $rxb_arrival_budget $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max $rxb_arrival_budget $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$apb -max $rxb_arrival_budget [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max $rxb_arrival_budget [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# each reset is asynchronous and enters a two-flop synchronizer of its own
# domain. one period of that clock bounds it, so a release reaches the first
# stage within a cycle, and hold is not checked.
set_max_delay -ignore_clock_latency $rxb_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings
# the clocks are asynchronous. every path between them ends on a synchronizer
# or on a held bus that a synchronized bit qualifies. one core period bounds
# them, so a bus has settled before the qualifier that follows it is seen.
set_max_delay -ignore_clock_latency $rxb_period -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $rxb_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
