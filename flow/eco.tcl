set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db [stage_db 9_route]
read_constraints

set block [ord::get_db_block]

# extracted timing before the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# pins and places of every net before the repair
proc net_state {net} {
  set state {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend state [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }
  return [lsort $state]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
  }
}

# repair on extracted parasitics
# cells that stand keep their places, so only new and resized cells move
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
source flow/supply.tcl

# nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/10_eco.congestion.rpt
detailed_route -output_drc $::env(RESULTS_DIR)/10_eco.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 10_eco
