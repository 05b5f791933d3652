source flow/load.tcl
read_db [stage_db 11_final]
set ::clock_tree_built 1

# the copy of the constraints has no set_driving_cell, which the model would
# otherwise count into every arc from the clock port
read_constraints
read_spef $::env(RESULTS_DIR)/11_final.spef

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name rxb_$corner -cell_name rxb $views/rxb_$corner.lib
if {$corner eq "SS_EOL"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/rxb_abstract.lef
}
puts "views: model $corner written"
