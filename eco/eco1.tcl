set ::two_corners 1
set ::clock_tree_built 1
source flow/load.tcl
read_db $::env(ECO_BASE)
read_constraints

set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# queries
proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  return $term
}

proc output_of {inst} {
  set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  if {[llength $outputs] != 1} {
    error "eco1: [$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc sinks_of {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# liberty functions
# a function such as (!A1*!B)+(!A2*!B) is evaluated in tcl, so that the
# sense of an input follows from the library and not from the cell's name
proc function_of {inst pin} {
  return [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/$pin] 0] function]
}

proc evaluate {function values} {
  set text [regsub -all {\m[A-Za-z_][A-Za-z0-9_]*\M} $function {[dict get $values &]}]
  set text [string map {* && + ||} [subst $text]]
  return [expr $text]
}

proc sense {inst input} {
  set output [[output_of $inst] getMTerm]
  set function [function_of $inst [$output getName]]
  set others {}
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {[$term isInputSignal] && $name ne $input} {
      lappend others $name
    }
  }
  set rises 0
  set falls 0
  for {set code 0} {$code < (1 << [llength $others])} {incr code} {
    set values [dict create]
    set bit 0
    foreach name $others {
      dict set values $name [expr {($code >> $bit) & 1}]
      incr bit
    }
    dict set values $input 0
    set low [evaluate $function $values]
    dict set values $input 1
    set high [evaluate $function $values]
    if {$high > $low} {
      incr rises
    } elseif {$high < $low} {
      incr falls
    }
  }
  if {$rises > 0 && $falls == 0} {
    return 1
  } elseif {$falls > 0 && $rises == 0} {
    return -1
  }
  error "eco1: input $input of [$inst getName] is not unate"
}

proc is_repeater {inst} {
  set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $inputs] != 1 || [is_register $inst]} {
    return 0
  }
  set function [function_of $inst [[[output_of $inst] getMTerm] getName]]
  set input [[[lindex $inputs 0] getMTerm] getName]
  return [expr {$function eq $input || $function eq "!$input"}]
}

# reset tree
# the synchronizer's second stage holds 1 through a core reset, so its QN is
# 0 there; each net of the buffered tree behind it gets the level it has in
# reset, through the mux that passes the pin's reset in test mode
set sync [inst_named {u_core_reset_sync.second_stage$_DFF_P_}]
set reset_level [dict create]
set queue {}
foreach term [sinks_of [[pin_of $sync QN] getNet]] {
  set root [$term getInst]
  if {[is_register $root]} {
    continue
  }
  set level [expr {[sense $root [[$term getMTerm] getName]] > 0 ? 0 : 1}]
  set net [[output_of $root] getNet]
  dict set reset_level [$net getName] $level
  lappend queue $net
  puts "eco1: reset root [$root getName] ([[$root getMaster] getName]), [expr {$level ? {high} : {low}}] in reset"
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set level [dict get $reset_level [$net getName]]
  foreach term [sinks_of $net] {
    set inst [$term getInst]
    if {![is_repeater $inst]} {
      continue
    }
    set next [[output_of $inst] getNet]
    if {$next eq "NULL" || [dict exists $reset_level [$next getName]]} {
      continue
    }
    dict set reset_level [$next getName] [expr {[sense $inst [[$term getMTerm] getName]] > 0 ? $level : 1 - $level}]
    lappend queue $next
  }
}
puts "eco1: reset tree of [dict size $reset_level] nets"

# reset pins of a counter bit
# the cone of a bit's D pin is searched two gates deep for inputs on the
# reset tree; every gate between such an input and the D pin must drive
# only the next one, so that moving the input changes this bit alone
proc reset_pins {net depth} {
  global reset_level
  set inst [driver_of $net]
  if {$inst eq "" || [is_register $inst]} {
    return {}
  }
  if {[llength [sinks_of $net]] != 1} {
    return {}
  }
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set input [$term getNet]
    if {[dict exists $reset_level [$input getName]]} {
      lappend found [list $term [dict get $reset_level [$input getName]]]
    } elseif {$depth < 2} {
      lappend found {*}[reset_pins $input [expr {$depth + 1}]]
    }
  }
  return $found
}

# the change
# the error counters are value[4] and value[5], 32 bits each, and their
# sticky bits' next state is "an error of this kind in this cycle" while
# ERROR_CLEAR is 1, and 0 in reset
set counters {
  4 PROTOCOL_ERRORS {u_counters.proto_err_sticky$_DFFE_PP_}
  5 ORDER_ERRORS {u_counters.order_err_sticky$_DFFE_PP_}
}
set width 32
set clear [inst_named {u_regs.error_clear$_DFF_P_}]
set clear_net [[pin_of $clear QN] getNet]

set moved {0 {} 1 {}}
set first_bits {}
foreach {counter label sticky_name} $counters {
  set sticky [inst_named $sticky_name]
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [inst_named "u_counters.value\[[expr {$counter * $width + $bit}]\]\$_DFF_P_"]
    set d_net [[pin_of $flop D] getNet]
    if {$bit == 0} {
      lappend first_bits [list $label $flop [[pin_of $sticky D] getNet]]
      continue
    }
    set pins [reset_pins $d_net 0]
    set gates [lsort -unique [lmap pin $pins {[[lindex $pin 0] getInst] getName}]]
    if {[llength $gates] != 1} {
      error "eco1: $label bit $bit has reset inputs on [llength $gates] gates"
    }
    foreach pin $pins {
      lassign $pin term level
      dict lappend moved $level $term
    }
  }
}
puts "eco1: [llength [dict get $moved 0]] reset inputs low in reset, [llength [dict get $moved 1]] high in reset"

# spare cells
# spare_CLUSTER_INDEX_KIND, inputs on the cluster's tie net and outputs open
# until used
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> cluster index kind]} {
    continue
  }
  if {[$inst getMaster] ne "NULL" && [[output_of $inst] getNet] eq "NULL"} {
    lappend spares [list $inst [[$inst getMaster] getName] $cluster [centre $inst]]
  }
}
puts "eco1: [llength $spares] free spare cells"

set used {}
set ::spare_list {}
set changed [dict create]
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}

proc take_spare {pattern point role} {
  global spares used
  set best ""
  foreach spare $spares {
    lassign $spare inst master cluster place
    if {![regexp $pattern $master] || [lsearch -exact $used $inst] >= 0} {
      continue
    }
    set reach [distance $place $point]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $spare $reach]
    }
  }
  if {$best eq ""} {
    error "eco1: no free spare $pattern for $role"
  }
  lassign $best spare reach
  lassign $spare inst master cluster place
  lappend used $inst
  lappend ::spare_list [list [$inst getName] $master $role]
  return $inst
}

# spares and their tie nets are dont_touch, which stops any change of their
# pins, so the flags are lifted for the edit and set again after it
proc connect {inst pin net} {
  set term [pin_of $inst $pin]
  set objects [list $inst $net]
  if {[$term getNet] ne "NULL"} {
    lappend objects [$term getNet]
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  touch [$term getNet]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  touch $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc term_place {term} {
  return [centre [$term getInst]]
}

# groups of reset inputs
# the moved inputs are split by position into groups of at most size + 2,
# each driven by a spare inverter or buffer near its middle
proc groups_of {terms size} {
  set count [expr {max(1, ([llength $terms] + $size - 1) / $size)}]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [term_place $a] 0] - [lindex [term_place $b] 0]}
  }}} $terms]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set chunk [lrange $sorted [expr {$group * [llength $sorted] / $count}] \
      [expr {($group + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [mean_point [lmap term $chunk {term_place $term}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach term $terms {
      set nearest 0
      for {set group 1} {$group < $count} {incr group} {
        if {[distance [term_place $term] [lindex $centres $group]] <
            [distance [term_place $term] [lindex $centres $nearest]]} {
          set nearest $group
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list $term]]
    }
    set centres [lmap group $members {mean_point [lmap term $group {term_place $term}]}]
  }

  # a group over the size gives its farthest input to the nearest group
  # with room
  set limit [expr {$size + 2}]
  while 1 {
    set over -1
    for {set group 0} {$group < $count} {incr group} {
      if {[llength [lindex $members $group]] > $limit} {
        set over $group
        break
      }
    }
    if {$over < 0} {
      break
    }
    set centre [lindex $centres $over]
    set farthest [lindex [lsort -command [list apply {{centre a b} {
      expr {[distance [term_place $b] $centre] - [distance [term_place $a] $centre]}
    }} $centre] [lindex $members $over]] 0]
    set target -1
    for {set group 0} {$group < $count} {incr group} {
      if {$group == $over || [llength [lindex $members $group]] >= $limit} {
        continue
      }
      if {$target < 0 || [distance [term_place $farthest] [lindex $centres $group]] <
          [distance [term_place $farthest] [lindex $centres $target]]} {
        set target $group
      }
    }
    if {$target < 0} {
      error "eco1: no group has room for [[$farthest getInst] getName]"
    }
    set rest [lindex $members $over]
    lset members $over [lreplace $rest [lsearch -exact $rest $farthest] [lsearch -exact $rest $farthest]]
    lset members $target [concat [lindex $members $target] [list $farthest]]
  }
  return $members
}

# each group of moved inputs gets a spare of the given kind, fed from the
# reset-or-clear net, on a net of its own
proc drive_groups {terms size pattern prefix use} {
  global reset_or_clear drivers
  set nets {}
  set group_index 0
  foreach group [groups_of $terms $size] {
    set point [mean_point [lmap term $group {term_place $term}]]
    set driver [take_spare $pattern $point "reset or clear, $use, group $group_index"]
    set net [new_net ${prefix}_$group_index]
    connect $driver A $reset_or_clear
    connect $driver Y $net
    foreach term $group {
      connect [$term getInst] [[$term getMTerm] getName] $net
    }
    lappend drivers [centre $driver]
    lappend nets $net
    puts "eco1: [$driver getName] drives [llength $group] reset inputs on [$net getName]"
    incr group_index
  }
  return $nets
}

global_route -start_incremental
set reset_or_clear [new_net eco1_reset_or_clear]
set drivers {}
set low_nets [drive_groups [dict get $moved 0] 14 {^INVx2_} eco1_reset_or_clear_n low]
set high_nets [drive_groups [dict get $moved 1] 12 {^BUFx2_} eco1_reset_or_clear_buffered high]

proc nearest_net {nets point} {
  set best [list [lindex $nets 0] {}]
  foreach net $nets {
    if {[driver_of $net] eq ""} {
      continue
    }
    set reach [distance [centre [driver_of $net]] $point]
    if {[lindex $best 1] eq "" || $reach < [lindex $best 1]} {
      set best [list $net $reach]
    }
  }
  return [lindex $best 0]
}

# bit 0 of each counter
# the mux passes the sticky bit's next state while the reset or the clear is
# asserted. that state and the bit's own D are both 0 in reset, so the mux
# needs no reset of its own; the routed equivalence check against the
# patched RTL is what proves the polarities
foreach first $first_bits {
  lassign $first label flop sticky_next
  set mux [take_spare {^AO22x1_} [centre $flop] "$label bit 0 mux"]
  set old [[pin_of $flop D] getNet]
  set net [new_net eco1_[string tolower $label]_d0]
  connect $mux A1 [nearest_net [concat $high_nets [list $reset_or_clear]] [centre $mux]]
  connect $mux A2 $sticky_next
  connect $mux B1 [nearest_net $low_nets [centre $mux]]
  connect $mux B2 $old
  connect $mux Y $net
  connect $flop D $net
  lappend drivers [centre $mux]
  puts "eco1: [$mux getName] selects the sticky bit's next state into [$flop getName]"
}

# the reset-or-clear gate
# nand of the clear's QN and a net of the tree that is low in reset
set gate [take_spare {^NAND2x1_} [mean_point $drivers] "reset or clear"]
set source ""
dict for {name level} $reset_level {
  if {$level != 0} {
    continue
  }
  set net [$block findNet $name]
  set reach [distance [centre [driver_of $net]] [centre $gate]]
  if {$source eq "" || $reach < [lindex $source 1]} {
    set source [list $net $reach]
  }
}
# the gate's x1 drive is too weak for the spread of its loads (124 ps of
# slew at SS_EOL on the first trial), so a spare buffer next to it drives them
set joined [new_net eco1_reset_or_clear_gate]
set driver [take_spare {^BUFx2_} [centre $gate] "reset or clear, root buffer"]
connect $gate A [lindex $source 0]
connect $gate B $clear_net
connect $gate Y $joined
connect $driver A $joined
connect $driver Y $reset_or_clear
puts "eco1: [$gate getName] joins [[lindex $source 0] getName] and [$clear_net getName], [$driver getName] drives the result"

# no used spare may keep an input on its tie net
foreach inst $used {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set tie [driver_of [$term getNet]]
      if {$tie ne "" && [regexp {^TIE} [[$tie getMaster] getName]]} {
        error "eco1: [$inst getName] pin [[$term getMTerm] getName] is still tied"
      }
    }
  }
}

# routing
# only the nets that lost or gained pins lose their wires
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $out/eco1.congestion.rpt
detailed_route -output_drc $out/eco1.drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file size $out/eco1.drc.rpt] > 0} {
  error "eco1: the router left violations, see $out/eco1.drc.rpt"
}

set report [open $out/eco1_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $report $name
}
close $report
set report [open $out/eco1_spares.txt w]
foreach spare $::spare_list {
  puts $report [join $spare "\t"]
}
close $report

# the database and the DEF are written ahead of the extraction, which drops
# the router's patches
write_db $out/eco1.odb
write_def $out/eco1.def
write_verilog $out/eco1.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco1.spef
read_spef -corner slow $out/eco1.spef
read_spef -corner fast $out/eco1.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/eco1.paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/eco1.hold.rpt
report_checks -path_delay max -through [get_nets eco1_*] -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/eco1.clear_paths.rpt
report_checks -path_delay min -through [get_nets eco1_*] -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $out/eco1.clear_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/eco1.limits.rpt
