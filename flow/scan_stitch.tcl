source flow/load.tcl
read_db [stage_db 4_global_place]

set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$flop getName]"
}

# flop that feeds a data pin, through buffers and inverters
proc feeding_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# scan flops by clock, each synchronizer kept whole
# a synchronizer's stages follow one another on the chain, so each stage
# still feeds only the next and no chain can end on a first stage
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[regexp {^(.*\mu_[^./]*sync[^./]*)[./]} [$inst getName] -> owner]} {
    dict set synchronizer $inst $owner
  }
}

set next {}
set has_previous {}
dict for {flop owner} $synchronizer {
  set previous [feeding_flop [$flop findITerm D]]
  if {$previous ne "NULL" && [dict exists $synchronizer $previous] && [dict get $synchronizer $previous] eq $owner} {
    dict set next $previous $flop
    dict set has_previous $flop 1
  }
}

set units {core_clk {} pclk {}}
foreach flop $flops {
  if {[dict exists $has_previous $flop]} {
    continue
  }
  set unit [list $flop]
  while {[dict exists $next [lindex $unit end]]} {
    lappend unit [dict get $next [lindex $unit end]]
  }
  set clock [clock_port $flop]
  foreach member $unit {
    if {[clock_port $member] ne $clock} {
      error "synchronizer [$flop getName] spans two clocks"
    }
  }
  if {![dict exists $units $clock]} {
    error "[$flop getName] is clocked by $clock, which has no chain"
  }
  lassign [[lindex $unit 0] getLocation] x y
  dict lappend units $clock [list $x $y $unit]
}

# order by location
# a serpentine over strips of 20 rows keeps each chain's neighbours close
set strip [expr {20 * 270 * [$block getDbUnitsPerMicron] / 1000}]
proc serpentine {strip a b} {
  lassign $a ax ay
  lassign $b bx by
  set row_a [expr {$ay / $strip}]
  set row_b [expr {$by / $strip}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  if {$row_a % 2} {
    return [expr {$bx - $ax}]
  }
  return [expr {$ax - $bx}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $pin connect $net
  }
  return $net
}

# the scan output was tied low. its tie cell goes with the old net, and a
# net that other pins still share gives up the port's name, which the
# netlist would otherwise read as the port
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  if {[string map {\\ {}} [$old getName]] eq $name} {
    $old rename [string map {[ _ ] {} \\ {}} $name]_tie
  }
  if {[llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach term [$old getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$inst getITerms]] <= 3} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# stitch
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
set chain 0
foreach {clock count} [list core_clk $::env(SCAN_CHAINS_CORE) pclk $::env(SCAN_CHAINS_APB)] {
  set ordered [lsort -command [list serpentine $strip] [dict get $units $clock]]
  set total 0
  foreach entry $ordered {
    incr total [llength [lindex $entry 2]]
  }
  set target [expr {($total + $count - 1) / $count}]
  set groups {}
  set current {}
  foreach entry $ordered {
    set unit [lindex $entry 2]
    if {[llength $current] >= $target && [llength $groups] < $count - 1} {
      lappend groups $current
      set current {}
    }
    lappend current {*}$unit
  }
  lappend groups $current
  if {[llength $groups] != $count} {
    error "$clock has $total flops for $count chains"
  }

  foreach group $groups {
    if {[llength $group] > $::env(SCAN_MAX_FLOPS)} {
      error "chain $chain has [llength $group] flops"
    }
    set previous [port_net scan_in\[$chain\]]
    foreach flop $group {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    drive_port scan_out\[$chain\] $previous
    puts $report "$chain $clock [llength $group] [[lindex $group 0] getName] [[lindex $group end] getName]"
    incr chain
  }
}
close $report
puts "scan stitch: $chain chains, [llength $flops] flops"

save_stage 5_scan_stitch
