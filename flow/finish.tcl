set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db [stage_db 10_eco]
read_constraints

# fillers
filler_placement $::env(FILL_CELLS)
source flow/supply.tcl
check_placement -verbose

# the database and the DEF are written ahead of the extraction, which drops
# the router's patches
save_stage 11_final
write_verilog $::env(RESULTS_DIR)/11_final.v

# extracted timing
# extract_parasitics alone annotates one of the two corners, so the
# extraction is read back once a corner, as in the ECO stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/11_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/11_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/11_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $::env(RESULTS_DIR)/11_final.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/11_final.limits.rpt

# power by group, the clock network among them, at the default activity
report_power -corner slow
