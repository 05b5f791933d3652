# sourced in the placement stage once its repairs are done and the cells are
# legal, so that the clusters take free runs and move no placed cell
source flow/rows.tcl
set db [ord::get_db]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
block_placed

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

# one cluster in the nearest free run to a point, fixed so that the placers
# keep off it. every input is tied low by the cluster's own tie cell and
# every output is left open. the centre of the cluster, the mean of its
# cells' centres, is returned
set cluster 0
set centres {}
proc place_cluster {x y} {
  global block masters width row_height cluster centres
  lassign [free_spot occupied [expr {round($x - $width / 2)}] $y $width] start row_y orient
  block_span fixed $start $row_y [expr {$start + $width}] [expr {$row_y + $row_height}]
  set net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  set position 0
  set left $start
  set middles 0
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
    incr middles [expr {$left + [$master getWidth] / 2}]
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
  incr cluster
  set centre [list [expr {$middles / [llength $masters]}] [expr {$row_y + $row_height / 2}]]
  lappend centres $centre
  return $centre
}

# one site a tile, at the median of its cells
set sites 0
set doubled 0
foreach tile [lsort [dict keys $tile_xs]] {
  set xs [lsort -integer [dict get $tile_xs $tile]]
  set ys [lsort -integer [dict get $tile_ys $tile]]
  set middle [expr {[llength $xs] / 2}]
  set flops [expr {[dict exists $tile_flops $tile] ? [dict get $tile_flops $tile] : 0}]
  set control [expr {[dict exists $tile_control $tile] ? [dict get $tile_control $tile] : 0}]
  lassign [place_cluster [lindex $xs $middle] [lindex $ys $middle]] x y
  if {$flops > 0 && double($control) / $flops >= $::env(SPARE_CONTROL_SHARE)} {
    place_cluster $x $y
    incr doubled
  }
  incr sites
}

# free ground out of reach gets a site of its own
# the median of a tile that a macro cuts can lie far from the tile's other
# part, and the clock tree and later repairs put cells anywhere in the rows,
# so every free point of the rows, sampled at 2 um, must lie within reach of
# a placed cluster. a new site stands half a reach up and to the right of the
# first point that is out of reach, so that it covers the ground beyond it
# too, or at the point itself where no free run ahead is within reach
proc is_free {x y} {
  global core row_height site_width
  set spot [row_spot fixed [expr {($y - [$core yMin]) / $row_height}] $x $site_width]
  return [expr {$spot ne "" && abs([lindex $spot 0] - $x) <= $site_width}]
}
proc distance {x y centre} {
  return [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
}
proc in_reach {x y} {
  global centres reach
  foreach centre $centres {
    if {[distance $x $y $centre] <= $reach} {
      return 1
    }
  }
  return 0
}
# the last sample of each line stands on the core's edge, so that the top
# row and the right end of each row are sampled too
set extra 0
set step [expr {2 * $dbu}]
for {set line [expr {[$core yMin] + $step / 2}]} {$line < [$core yMax] + $step / 2} {incr line $step} {
  set y [expr {min($line, [$core yMax] - 1)}]
  for {set column [expr {[$core xMin] + $step / 2}]} {$column < [$core xMax] + $step / 2} {incr column $step} {
    set x [expr {min($column, [$core xMax] - 1)}]
    if {[in_reach $x $y] || ![is_free $x $y]} {
      continue
    }
    set ahead [list [expr {min($x + $reach / 2, [$core xMax])}] [expr {min($y + $reach / 2, [$core yMax])}]]
    lassign [free_spot occupied [expr {round([lindex $ahead 0] - $width / 2)}] [lindex $ahead 1] $width] spot_x spot_y
    if {[distance $x $y [list [expr {$spot_x + $width / 2}] [expr {$spot_y + $row_height / 2}]]] > $reach} {
      lassign [list $x $y] spot_x spot_y
    } else {
      lassign [list [expr {$spot_x + $width / 2}] $spot_y] spot_x spot_y
    }
    place_cluster $spot_x $spot_y
    incr sites
    incr extra
  }
}
source flow/supply.tcl

puts "spares: $sites sites, $extra of them for ground out of reach, $doubled with a second cluster"
if {$cluster < $::env(SPARE_CLUSTERS_MIN) || $cluster > $::env(SPARE_CLUSTERS_MAX)} {
  error "spares: $cluster clusters, outside the plan's $::env(SPARE_CLUSTERS_MIN) to $::env(SPARE_CLUSTERS_MAX)"
}
puts "spares: $cluster clusters at $sites sites ($extra for ground out of reach),\
  [expr {$cluster * [llength $masters]}] cells"
