set ::two_corners 1
source flow/load.tcl
read_db [stage_db 6_place]
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# trunk cells
set root_cell BUFx16f_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_repeat 120

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink term x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# split a group of sinks in two halves of equal count across its longer side
proc bisect {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# columns of the M5 supply straps
# a clock buffer under a strap, or beside the stack of vias where the strap
# meets the mesh, leaves the trunk no room to drop from M6 and M7 to its pin,
# and the router then jogs on M5 (0.32 um seen beside a tap buffer), so the
# buffers keep a micron clear of every strap
set strap_clearance [expr {1 * $dbu}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] < 20 * $dbu} {
        continue
      }
      lappend straps [list [expr {[$wire xMin] - $strap_clearance}] [expr {[$wire xMax] + $strap_clearance}] \
        [expr {[$wire yMin] - $strap_clearance}] [expr {[$wire yMax] + $strap_clearance}]]
    }
  }
}
if {[llength $straps] == 0} {
  error "no M5 supply strap found"
}

# the left edge nearest to the given one at which a cell clears every strap
# beside it: the given edge, or one just beyond a strap
proc clear_of_straps {left width bottom height} {
  set columns {}
  foreach strap $::straps {
    lassign $strap low high strap_bottom strap_top
    if {$bottom < $strap_top && $bottom + $height > $strap_bottom} {
      lappend columns [list $low $high]
    }
  }
  set best ""
  foreach candidate [concat $left [lmap column $columns {expr {[lindex $column 0] - $width}}] [lmap column $columns {lindex $column 1}]] {
    set clear 1
    foreach column $columns {
      lassign $column low high
      if {$candidate < $high && $candidate + $width > $low} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $left) < abs($best - $left))} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no place clear of the straps near $left"
  }
  return $best
}

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set bottom [expr {round($y - $height / 2)}]
  set left [clear_of_straps [expr {round($x - $width / 2)}] $width $bottom $height]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

# nets and cells never share a name, which a netlist could not hold
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a run of trunk from a point to a buffer, with its output net
# a 200 um run of trunk gave a 93 ps edge at the centre buffer, over the
# 70 ps limit of clock pins, so a run longer than the repeat distance gets
# repeaters spaced evenly along it
proc lay_run {name master from to input_net} {
  global trunk_cell trunk_repeat dbu
  lassign $from from_x from_y
  lassign $to to_x to_y
  set run [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeats [expr {int($run / ($trunk_repeat * $dbu))}]
  for {set index 1} {$index <= $repeats} {incr index} {
    set share [expr {double($index) / ($repeats + 1)}]
    set repeater [place_buffer $trunk_cell ${name}_repeat_${index}_buffer \
      [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
    [$repeater findITerm A] connect $input_net
    set input_net [new_net ${name}_repeat_$index]
    [$repeater findITerm Y] connect $input_net
  }
  set buffer [place_buffer $master ${name}_buffer $to_x $to_y]
  [$buffer findITerm A] connect $input_net
  set net [new_net $name]
  [$buffer findITerm Y] connect $net
  puts [format "trunk run %s: %.1f um, %d repeaters" $name [expr {$run / $dbu}] $repeats]
  return $net
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# clock gates at the last level
# a gate over more registers, or a wider spread, than one leaf cluster is
# copied, one copy for each cluster of its registers, so that no buffer level
# comes behind a gate
set gate_limit 24
set gate_span [expr {30 * $dbu}]
proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_group {sinks limit} {
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && [span $sinks] <= $::gate_span)} {
    return [list $sinks]
  }
  set groups {}
  foreach half [bisect $sinks] {
    lappend groups {*}[split_group $half $limit]
  }
  return $groups
}

set gate_copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro 0
  foreach term [$gated_net getITerms] {
    if {[$term getInst] ne $gate} {
      lassign [pin_location $term] x y
      lappend sinks [list $term $x $y]
      set macro [expr {$macro || [[[$term getInst] getMaster] isBlock]}]
    }
  }

  # a macro's clock gate keeps its place beside the clock pin, fixed by the
  # placement stage
  if {$macro} {
    continue
  }
  set groups [split_group $sinks $gate_limit]
  lassign [centroid [lindex $groups 0]] x y
  set width [$master getWidth]
  set height [$master getHeight]
  $gate setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_copy_$gate_copies
    lassign [centroid $group] x y
    set copy [place_buffer [$master getName] $name $x $y]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_net ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $net
    }
    incr gate_copies
  }
}
puts "clock gates copied: $gate_copies"

# each gate sized for its cluster
# the macro clock gates keep the size that the placement stage gave them
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set macro_load 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set macro_load 1
    }
  }
  if {$macro_load} {
    continue
  }
  set loads [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  if {$loads <= 8} {
    set size x2
  } elseif {$loads <= 16} {
    set size x3
  } else {
    set size x4
  }
  $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_L]
}

# regions of the taps
# the sinks start from halves of equal count, and each sink then goes to the
# tap nearest to it among those with room, in the order of what it would lose
# by going to its second choice, until no sink moves. no tap takes more than
# the share below of the sinks. the halves alone split the L at x = 173 um,
# and the registers just east of that line took their clock from a tap 70 um
# further east
set tap_share 0.6
proc tap_groups {sinks count} {
  set groups [list $sinks]
  while {[llength $groups] < $count} {
    set halves {}
    foreach group $groups {
      lappend halves {*}[bisect $group]
    }
    set groups $halves
  }
  set room [expr {int(ceil($::tap_share * [llength $sinks]))}]
  for {set round 1} {$round <= 30} {incr round} {
    set centres [lmap group $groups {centroid $group}]
    set choices {}
    set index 0
    foreach group $groups {
      foreach sink $group {
        set reaches [lmap centre $centres {distance [lrange $sink 1 2] $centre}]
        set order [lsort -real -indices $reaches]
        set loss [expr {[lindex $reaches [lindex $order 1]] - [lindex $reaches [lindex $order 0]]}]
        lappend choices [list $loss $order $index $sink]
      }
      incr index
    }
    set members [lrepeat [llength $groups] {}]
    set moved 0
    foreach choice [lsort -real -decreasing -index 0 $choices] {
      lassign $choice loss order from sink
      foreach candidate $order {
        if {[llength [lindex $members $candidate]] < $room} {
          set member [lindex $members $candidate]
          lset members $candidate {}
          lappend member $sink
          lset members $candidate $member
          if {$candidate != $from} {
            incr moved
          }
          break
        }
      }
    }
    set groups $members
    if {$moved == 0} {
      break
    }
  }
  return $groups
}

proc connect_tap {clock index group input_net from} {
  global tap_cell dbu
  set tap [centroid $group]
  set net [lay_run ${clock}_tap_$index $tap_cell $from $tap $input_net]
  foreach sink $group {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $net
  }
  lappend ::tap_nets ${clock}_tap_$index
  puts [format "clock %s tap %d at (%.1f, %.1f): %d sinks, farthest %.1f um" $clock $index \
    [expr {[lindex $tap 0] / $dbu}] [expr {[lindex $tap 1] / $dbu}] [llength $group] \
    [expr {[tcl::mathfunc::max {*}[lmap sink $group {distance [lrange $sink 1 2] $tap}]] / $dbu}]]
}

# trunk
# the centre buffer of core_clk stands at the centroid of all its sinks and
# drives a tap at the centroid of each region. the clock gates and their
# copies are sinks by their own places, and the macro clock gates' clock pins
# stay among the registers' sinks, so that the leaf clusters take them in
set tap_count(core_clk) 2
set tap_count(pclk) 1
set tap_nets {}
foreach clock {core_clk pclk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set sinks {}
  foreach term [$net getITerms] {
    lassign [pin_location $term] x y
    lappend sinks [list $term $x $y]
  }

  set pin_box [$port getBBox]
  set root [list [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]]
  set root_buffer [place_buffer $root_cell ${clock}_root_buffer {*}$root]
  [$root_buffer findITerm A] connect $net
  set root_net [new_net ${clock}_root]
  [$root_buffer findITerm Y] connect $root_net

  if {$tap_count($clock) == 1} {
    connect_tap $clock 0 $sinks $root_net $root
    continue
  }
  set groups [tap_groups $sinks $tap_count($clock)]
  set centre [centroid $sinks]
  set centre_net [lay_run ${clock}_trunk_0_0 $trunk_cell $root $centre $root_net]
  set index 0
  foreach group $groups {
    connect_tap $clock $index $group $centre_net $centre
    incr index
  }
}
source flow/supply.tcl

detailed_placement
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# leaf trees below the taps
# leaf nets are estimated on M5, the middle of their layers, where the
# platform's clock wire value is far above any of them
clock_tree_synthesis -clk_nets $tap_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 40 -max_slew 60 -apply_ndr none

# a register's or macro's clock pin
proc is_sink {term} {
  set master [[$term getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]}]
}

# balance of the taps
# the tree builder balances each tap's tree alone, so a tap whose tree came
# out with a level fewer reaches its registers earlier (on the fenced
# floorplan, 131 to 168 ps behind one tap against 174 to 212 ps behind the
# other, and 76 ps of skew at SS_EOL). the earlier tap gets buffers ahead of
# it while its latest register is more than 20 ps ahead of the latest
# register of the latest tap, that is one buffer (about 15 ps) and the
# estimate's error. matching the middles of the ranges instead (three
# buffers) took the insertion from 339.5 to 346.5 ps at SS_EOL after
# routing, near the 350 ps limit
proc tap_sink_pins {tap_net} {
  set pins {}
  set queue [list $tap_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_sink $term]} {
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc tap_latest {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival behind a tap"
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

set tap_pad_cell BUFx12f_ASAP7_75t_SL
set tap_pads 0
set_propagated_clock [all_clocks]
foreach clock {core_clk pclk} {
  set taps [lsearch -all -inline -regexp $tap_nets "^${clock}_tap_\\d+\$"]
  if {[llength $taps] < 2} {
    continue
  }
  set pins [dict create]
  foreach tap $taps {
    dict set pins $tap [tap_sink_pins [$block findNet $tap]]
  }
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set latests [dict create]
    foreach tap $taps {
      dict set latests $tap [tap_latest [dict get $pins $tap]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $latests]]
    set padded 0
    foreach tap $taps {
      set gap [expr {$latest - [dict get $latests $tap]}]
      puts [format "tap balance %s round %d: %s latest register at %.1f ps, %.1f ps early" $clock $round $tap [dict get $latests $tap] $gap]
      if {$gap <= 20.0} {
        continue
      }
      # a buffer between the trunk and the tap buffer, beside the tap buffer
      set tap_buffer [$block findInst ${tap}_buffer]
      set input [$tap_buffer findITerm A]
      set trunk_net [$input getNet]
      lassign [$tap_buffer getLocation] x y
      set name ${tap}_pad_$tap_pads
      set pad [place_buffer $tap_pad_cell ${name}_buffer $x $y]
      [$pad findITerm A] connect $trunk_net
      set net [new_net $name]
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      incr tap_pads
      incr padded
    }
    if {$padded == 0} {
      break
    }
  }
}
puts "tap balance: $tap_pads buffers"
source flow/supply.tcl
detailed_placement

# clock network
proc clock_nets {} {
  set nets {}
  set queue [lmap clock {core_clk pclk} {[[ord::get_db_block] findBTerm $clock] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [is_sink $term]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc is_leaf {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [is_sink $term]} {
      return 1
    }
  }
  return 0
}

# trunk and leaf layers
# trunk nets reach no register or macro clock pin and take M6 and M7; leaf
# nets stay on M2 to M5. the kit's width table has no double width on M6 and
# M7 (the router then keeps the least width), so the long nets of the built
# trunk get the first wide width, 0.16 um, with its wide spacing
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_nets {}
set leaf_nets {}
foreach net [clock_nets] {
  set name [$net getName]
  if {[is_leaf $net]} {
    lappend leaf_nets $name
  } else {
    lappend trunk_nets $name
  }
  if {[regexp {^(core_clk|pclk)(_root|_repeat_|_trunk_|_tap_)} $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}
clock_net_layers $trunk_nets M6-M7
clock_net_layers $leaf_nets M2-M5
puts "clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf"

write_db $::env(RESULTS_DIR)/7_cts_tree.odb

# repair against the tree
# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $::env(RESULTS_DIR)/7_cts.paths.rpt

save_stage 7_cts
