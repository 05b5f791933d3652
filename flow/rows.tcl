# free runs of the rows, for cells that the flow places itself
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# rows by their index over the core
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# blocked spans of each row, in two layers: fixed ground (fixed cells with
# their halos, fences and placement blockages), and occupied ground, which
# adds the placed cells once placement is legal
array unset blocked
array unset free_runs

proc block_span {layer xlo ylo xhi yhi} {
  global blocked free_runs core row_height
  set first [expr {max(0, ($ylo - [$core yMin]) / $row_height)}]
  set last [expr {($yhi - 1 - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend blocked($layer,$index) [list $xlo $xhi]
    array unset free_runs *,$index
  }
}

proc block_fixed {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      block_span fixed [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      block_span fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      block_span fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_span fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc block_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    block_span placed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# free runs of one row, as {start end orient origin}
# the occupied layer is the fixed layer and the placed cells together
proc row_runs {layer index} {
  global rows blocked free_runs
  if {[info exists free_runs($layer,$index)]} {
    return $free_runs($layer,$index)
  }
  set spans {}
  foreach part [expr {$layer eq "occupied" ? {fixed placed} : {fixed}}] {
    if {[info exists blocked($part,$index)]} {
      lappend spans {*}$blocked($part,$index)
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set runs {}
  if {[dict exists $rows $index]} {
    foreach piece [dict get $rows $index] {
      lassign $piece xlo xhi orient
      set start $xlo
      foreach span $spans {
        lassign $span low high
        if {$high <= $start || $low >= $xhi} {
          continue
        }
        if {$low > $start} {
          lappend runs [list $start $low $orient $xlo]
        }
        set start [expr {max($start, $high)}]
      }
      if {$start < $xhi} {
        lappend runs [list $start $xhi $orient $xlo]
      }
    }
  }
  set free_runs($layer,$index) $runs
  return $runs
}

# nearest start in one row, on the site grid, at which a run of the given
# width fits, as {start orient}
proc row_spot {layer index x width} {
  global site_width
  set best {}
  foreach run [row_runs $layer $index] {
    lassign $run low high orient origin
    set first [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {$origin + (($high - $width - $origin) / $site_width) * $site_width}]
    if {$last < $first} {
      continue
    }
    set start [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set start [expr {min(max($start, $first), $last)}]
    if {$best eq "" || abs($start - $x) < abs([lindex $best 0] - $x)} {
      set best [list $start $orient]
    }
  }
  return $best
}

# nearest free run to a point, by Manhattan distance, within 60 um, as
# {left bottom orient index}
proc free_spot {layer x y width} {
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
      set spot [row_spot $layer $index $x $width]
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

block_fixed
