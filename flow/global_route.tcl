set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db [stage_db 7_cts]
read_constraints

# routing resources
# trunk nets keep M6 and M7 by their own layer range
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULTS_DIR)/8_global_route.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
source flow/port_buffers.tcl
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(RESULTS_DIR)/8_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $::env(RESULTS_DIR)/8_global_route.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/8_global_route.limits.rpt

save_stage 8_global_route
write_guides $::env(RESULTS_DIR)/8_global_route.guide
