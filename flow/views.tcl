source flow/load.tcl
read_db [stage_db 11_final]
set ::clock_tree_built 1
read_constraints
read_spef $::env(RESULTS_DIR)/11_final.spef

# the model's arcs start at the ports, so the inputs lose their driving cell
set_drive 0 [all_inputs]

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name rxb_$::env(VIEW_CORNER) -cell_name rxb $views/rxb_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS_EOL"} {
  write_abstract_lef -bloat_occupied_layers $views/rxb.lef
  write_sdc -no_timestamp $views/rxb.sdc
}
