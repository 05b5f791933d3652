set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db [stage_db 9_route]
read_constraints
source flow/port_hold.tcl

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

# nets of the clock network, which keep their routes
proc clock_network {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [lmap clock {core_clk pclk} {[$block findBTerm $clock] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$term isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# wires of the given nets and of every signal net within 3 um of their
# places are removed and planned again, clock nets on M6 and M7
proc unroute_near {places label} {
  set block [ord::get_db_block]
  set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set clocks [clock_network]
  set nets [dict create]
  foreach place $places {
    lassign $place net box
    dict set nets [$net getName] $net
    lassign $box x0 y0 x1 y1
    foreach other [$block getNets] {
      set wire [$other getWire]
      if {[$other isSpecial] || $wire eq "NULL" || [dict exists $clocks [$other getName]]} {
        continue
      }
      set bounds [$wire getBBox]
      if {[$bounds xMin] < $x1 + $reach && [$bounds xMax] > $x0 - $reach &&
          [$bounds yMin] < $y1 + $reach && [$bounds yMax] > $y0 - $reach} {
        dict set nets [$other getName] $other
      }
    }
  }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: [llength $places] places, [dict size $nets] nets routed again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/10_eco.congestion.rpt
}

# detailed route of the changed nets
# a call can end with a marker that further calls of the router keep (an M6
# spacing between a trunk via and a tap wire that the first routing left
# unflagged, on the 900 MHz layout of the mended allocator). the nets of
# each marker and their neighbours are then routed again, and the stage
# stops if markers remain after three calls
proc route_changed {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set report $::env(RESULTS_DIR)/10_eco.drc.rpt
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set places {}
    set names {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set names [regexp -all -inline {net:(\S+)} $sources]
      } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
        foreach {match name} $names {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "eco: marker on unknown net $name"
          }
          lappend places [list $net $box]
        }
        set names {}
      }
    }
    close $file
    if {[llength $places] == 0} {
      return
    }
    if {$call == 3} {
      error "eco: [llength $places] routing marker nets left after three detailed route calls"
    }
    unroute_near $places "eco markers after detailed route call $call"
  }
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
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  source flow/port_buffers.tcl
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
  route_changed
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

# trunk layers
# the router can detour a trunk net below M6 where other nets' M6 wires
# crowd its path (a 0.24 um M4 jog on core_clk_trunk_0_0, 1.6 um from any
# of its pins, on the first 900 MHz layout with spare cells). such a net and
# every signal net with a wire within 3 um of the detour are routed again,
# the trunk on M6 and M7
proc trunk_detours {} {
  set block [ord::get_db_block]
  set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set detours {}
  foreach net [$block getNets] {
    if {![regexp {^(core_clk|pclk)(_root|_repeat_|_trunk_|_tap_)} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= 6} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set at_pin 0
      foreach pin $pins {
        if {[lindex $box 0] >= [lindex $pin 0] && [lindex $box 2] <= [lindex $pin 2] &&
            [lindex $box 1] >= [lindex $pin 1] && [lindex $box 3] <= [lindex $pin 3]} {
          set at_pin 1
        }
      }
      if {!$at_pin} {
        lappend detours [list $net $box]
      }
    }
  }
  return $detours
}

proc route_detours {detours} {
  unroute_near $detours "trunk layers"
  route_changed
}

# up to three rounds, since the router's repair passes may move another
# trunk net near the rerouted ones
set detours [trunk_detours]
for {set round 1} {[llength $detours] > 0} {incr round} {
  foreach detour $detours {
    lassign $detour net box
    puts "trunk layers: [$net getName] below M6 at $box"
  }
  if {$round > 3} {
    error "trunk layers: [llength $detours] detours below M6 remain after three rounds"
  }
  route_detours $detours
  set detours [trunk_detours]
}
puts "trunk layers: no trunk wire below M6 away from its pins"

extract_both
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 10_eco
