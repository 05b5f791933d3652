# sourced at the end of global placement, before the scan chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# rows, by their index over the core
set core [$block getCoreArea]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# what a cluster must keep clear of: fixed cells, fences, placement blockages
# and each macro's halo
set obstacles {}
proc add_obstacle {xlo ylo xhi yhi} {
  global obstacles core row_height
  set first [expr {max(0, ($ylo - [$core yMin]) / $row_height)}]
  set last [expr {($yhi - 1 - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend obstacles $index [list $xlo $xhi]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    add_obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# nearest start in one row at which a run of the given width fits
proc row_spot {index x width} {
  global rows obstacles site_width
  if {![dict exists $rows $index]} {
    return {}
  }
  set blocked {}
  if {[dict exists $obstacles $index]} {
    set blocked [dict get $obstacles $index]
  }
  set best {}
  foreach piece [dict get $rows $index] {
    lassign $piece xlo xhi orient
    set starts [list $x]
    foreach span $blocked {
      lappend starts [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach start $starts {
      set start [expr {min(max($start, $xlo), $xhi - $width)}]
      set start [expr {$xlo + (($start - $xlo + $site_width - 1) / $site_width) * $site_width}]
      if {$start + $width > $xhi} {
        continue
      }
      set clear 1
      foreach span $blocked {
        if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($start - $x) < abs([lindex $best 0] - $x))} {
        set best [list $start $orient]
      }
    }
  }
  return $best
}

# nearest free run to a point, by Manhattan distance, within 60 um
proc free_spot {x y width} {
  global core row_height dbu
  set centre [expr {($y - [$core yMin]) / $row_height}]
  set span [expr {60 * $dbu / $row_height}]
  set best {}
  for {set step 0} {$step <= $span} {incr step} {
    set dy [expr {$step * $row_height}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      set spot [row_spot $index $x $width]
      if {$spot eq ""} {
        continue
      }
      lassign $spot start orient
      set cost [expr {$dy + abs($start - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $start [expr {[$core yMin] + $index * $row_height}] $orient $index]
      }
    }
  }
  if {$best eq ""} {
    error "no free row within 60 um of ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  return [lrange $best 1 end]
}

# cluster content
set masters {}
set width 0
foreach name [concat $::env(SPARE_TIE) $::env(SPARE_CLUSTER)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  lappend masters $master
  incr width [$master getWidth]
}

# standard cells by tile
# control registers are every flop but the context data of the lanes, ports
# and crossbar and the stored entries of the queues and skid buffers. names
# may carry escaped brackets
set columns $::env(SPARE_COLUMNS)
set tile_rows $::env(SPARE_ROWS)
set die [$block getDieArea]
set tile_width [expr {double([$die dx]) / $columns}]
set tile_height [expr {double([$die dy]) / $tile_rows}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tile [list [expr {min(int(($x - [$die xMin]) / $tile_width), $columns - 1)}] \
    [expr {min(int(($y - [$die yMin]) / $tile_height), $tile_rows - 1)}]]
  lappend cells [list $x $y $tile]
  dict lappend tile_xs $tile $x
  dict lappend tile_ys $tile $y
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    dict incr tile_flops $tile
    if {![regexp {(_data|tdata|stored)\\?\[} [$inst getName]]} {
      dict incr tile_control $tile
    }
  }
}

# one site a tile, at the median of its cells
set sites {}
foreach tile [lsort [dict keys $tile_xs]] {
  set xs [lsort -integer [dict get $tile_xs $tile]]
  set ys [lsort -integer [dict get $tile_ys $tile]]
  set middle [expr {[llength $xs] / 2}]
  set flops [expr {[dict exists $tile_flops $tile] ? [dict get $tile_flops $tile] : 0}]
  set control [expr {[dict exists $tile_control $tile] ? [dict get $tile_control $tile] : 0}]
  set clusters [expr {$flops > 0 && double($control) / $flops >= $::env(SPARE_CONTROL_SHARE) ? 2 : 1}]
  lassign [free_spot [expr {[lindex $xs $middle] - $width / 2}] [lindex $ys $middle] $width] x y
  dict set sites $tile [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}] $clusters]
}

# free ground out of reach gets a site of its own
# the median of a tile that a macro cuts can lie far from the tile's other
# part, and repair and the clock tree later put cells anywhere in the rows,
# so every free point of the rows, sampled at 2 um, must lie within reach.
# a new site stands half a reach up and to the right of the first point
# that is out of reach, so that it covers the ground beyond it too
proc is_free {x y} {
  global core row_height site_width
  set spot [row_spot [expr {($y - [$core yMin]) / $row_height}] $x $site_width]
  return [expr {$spot ne "" && abs([lindex $spot 0] - $x) <= $site_width}]
}
proc in_reach {x y} {
  global sites reach
  dict for {key site} $sites {
    if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach} {
      return 1
    }
  }
  return 0
}
set extra 0
set step [expr {2 * $dbu}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[in_reach $x $y] || ![is_free $x $y]} {
      continue
    }
    set ahead [list [expr {min($x + $reach / 2, [$core xMax])}] [expr {min($y + $reach / 2, [$core yMax])}]]
    lassign [free_spot [expr {[lindex $ahead 0] - $width / 2}] [lindex $ahead 1] $width] spot_x spot_y
    set spot_x [expr {$spot_x + $width / 2}]
    set spot_y [expr {$spot_y + $row_height / 2}]
    if {abs($spot_x - $x) + abs($spot_y - $y) > $reach} {
      lassign [list $x $y] spot_x spot_y
    }
    dict set sites [list extra $extra] [list $spot_x $spot_y 1]
    incr extra
  }
}

# place and tie
# each cluster is one run of cells in a row, fixed so that the placers keep
# off it. every input is tied low by the cluster's own tie cell and every
# output is left open
set cluster 0
set placed {}
foreach key [dict keys $sites] {
  lassign [dict get $sites $key] x y clusters
  for {set copy 0} {$copy < $clusters} {incr copy} {
    lassign [free_spot [expr {$x - $width / 2}] $y $width] start row_y orient index
    add_obstacle $start $row_y [expr {$start + $width}] [expr {$row_y + $row_height}]
    set net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    set position 0
    set left $start
    foreach master $masters {
      if {$position == 0} {
        set name spare_${cluster}_tie
      } else {
        set kind [string tolower [regsub {x.*$} [$master getName] {}]]
        set name spare_${cluster}_[expr {$position - 1}]_$kind
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      set left [expr {$left + [$master getWidth]}]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$position == 0 || [$mterm getIoType] eq "INPUT"} {
          $term connect $net
        }
      }
      $inst setDoNotTouch 1
      incr position
    }
    $net setDoNotTouch 1
    lappend placed [list $cluster [expr {double($start) / $dbu}] [expr {double($row_y) / $dbu}]]
    incr cluster
  }
}
source flow/supply.tcl

set doubled 0
dict for {key site} $sites {
  incr doubled [expr {[lindex $site 2] - 1}]
}
puts "spares: [dict size $sites] sites, $extra of them for ground out of reach, $doubled with a second cluster"
if {$cluster < $::env(SPARE_CLUSTERS_MIN) || $cluster > $::env(SPARE_CLUSTERS_MAX)} {
  error "spares: $cluster clusters, outside the plan's $::env(SPARE_CLUSTERS_MIN) to $::env(SPARE_CLUSTERS_MAX)"
}
puts "spares: $cluster clusters at [dict size $sites] sites ($extra for ground out of reach),\
  [expr {$cluster * [llength $masters]}] cells"
