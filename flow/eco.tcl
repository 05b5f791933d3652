set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db [stage_db 9_route]
read_constraints

set block [ord::get_db_block]

# extracted parasitics for both corners
# extract_parasitics alone annotated only one of the two corners, so the
# repair saw no wires at SS_EOL and left slew faults that sign-off found;
# the extraction goes through a SPEF read once a corner
define_process_corner -ext_model_index 0 X
proc extract_both {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/10_eco.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# extracted timing before the repair
extract_both
puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# pins and places of every net, to find what a round changed
proc net_state {net} {
  set state {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend state [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }
  return [lsort $state]
}

# one round: repair on extracted parasitics, then route again only the nets
# whose pins changed or moved. with the standing cells locked, legalizing
# sent new slew buffers far from their loads where rows were full, and the
# edges grew to 300 ps, so neighbours may move
proc eco_round {round} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_state $net]
    }
  }

  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  source flow/supply.tcl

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
  puts "eco round $round: $changed nets routed again"
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/10_eco.congestion.rpt
  detailed_route -output_drc $::env(RESULTS_DIR)/10_eco.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  extract_both
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# rounds on the routed design; a second round on the 440.64 um layout left
# a short that stops the extraction, so the flow runs one
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  eco_round $round
}

extract_both
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 10_eco
