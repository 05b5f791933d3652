set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db [stage_db 8_global_route]
read_constraints

detailed_route -output_drc $::env(RESULTS_DIR)/9_route.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

save_stage 9_route
