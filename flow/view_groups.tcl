# port groups of the hand-off timing reports: name, direction, port patterns
set port_groups {
  arr_in    input  arr*
  dsp_in    input  dsp_*
  ret_in    input  ret_*
  egr_in    input  egr*
  apb_in    input  apb_*
  scan_in   input  scan_*
  reset_in  input  {core_rst_n presetn}
  arr_out   output arr*
  dsp_out   output dsp_*
  ret_out   output ret_*
  egr_out   output egr*
  apb_out   output apb_*
  scan_out  output scan_*
}

# the resets are bounded by set_max_delay, not by a port budget, so they get
# no port figures
set unbudgeted_groups {reset_in}

# a pattern that matches no port stops the report
proc group_ports {direction patterns} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    error "views: no $direction port matches $patterns"
  }
  return $ports
}

# worst path to each endpoint over the group's -from/-to queries
# a path object lives only until the next query, so each endpoint keeps its
# slack and the path's startpoint and endpoint pins
proc group_ends {queries delay} {
  set ends {}
  foreach query $queries {
    lassign $query from to
    set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {$from ne ""} {
      lappend options -from $from
    }
    if {$to ne ""} {
      lappend options -to $to
    }
    foreach end [find_timing_paths {*}$options] {
      set endpoint [get_property $end endpoint]
      set pin [get_full_name $endpoint]
      set slack [get_property $end slack]
      if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
        dict set ends $pin [list $slack [get_property $end startpoint] $endpoint]
      }
    }
  }
  return $ends
}

# point of a path at a pin
proc path_point {end pin} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return $point
    }
  }
  error "views: the path from [get_full_name [get_property $end startpoint]] to\
    [get_full_name [get_property $end endpoint]] does not pass $pin"
}

# port figure of a path at the block's pin
# for an input the setup or hold time that the path asks of the pin against
# the clock edge at the clock port, for an output the clock to output, and
# for a path from an input to an output the delay between the two pins
proc port_figure {end direction delay pin {from ""}} {
  set arrival [get_property [path_point $end $pin] arrival]
  if {$direction eq "output"} {
    return $arrival
  }
  if {$direction eq "through"} {
    return [expr {$arrival - [get_property [path_point $end $from] arrival]}]
  }
  set slack [get_property $end slack]
  if {$delay eq "min"} {
    return [expr {$arrival - $slack}]
  }
  set clock [get_property $end endpoint_clock]
  if {$clock eq ""} {
    error "views: no clock at the end of the path from [get_full_name [get_property $end startpoint]] to $pin"
  }
  set period [get_property $clock period]
  return [expr {$period - $arrival - $slack}]
}

# the early output figures bind at their smallest, every other figure at its largest
proc figure_worse {direction delay figure than} {
  if {$direction in {output through} && $delay eq "min"} {
    return [expr {$figure < $than}]
  }
  return [expr {$figure > $than}]
}

# worst figure of each port, with its path
# the block's pin of a port is the port itself in the routed block and the
# pin of the model's instance, which $prefix names, at a top level. both must
# have the input's driving cell behind them: OpenSTA puts the driver's delay
# on the wire behind a port, so a top level takes the instance pin, and the
# router puts it on the port's own path point. a timer that did not would
# move the routed setup figures down and the hold figures up by the driver's
# delay, which the comparison of the models fails on its setup side.
# an output's paths from registers and from inputs are kept apart. in shift
# the resets reach some outputs through the flops' asynchronous pins, and the
# arrival of such a path counts the input delay, which a top level sets
# differently
proc port_figures {direction ports delay {prefix ""}} {
  set queries {}
  if {$direction eq "input"} {
    foreach port $ports {
      lappend queries [list input -rise_from $port] [list input -fall_from $port]
    }
  } else {
    set options [list -to $ports -group_path_count 1000000 -endpoint_path_count 1]
    lappend queries [list output -from [all_registers -clock_pins] {*}$options]
    lappend queries [list through -from [all_inputs -no_clocks] {*}$options]
  }
  set side [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
  set figures {}
  foreach query $queries {
    set kind [lindex $query 0]
    foreach end [find_timing_paths -path_delay $delay {*}[lrange $query 1 end]] {
      set name [get_full_name [get_property $end $side]]
      set start [get_full_name [get_property $end startpoint]]
      set figure [port_figure $end $kind $delay $prefix$name $prefix$start]
      if {![dict exists $figures $kind $name]
          || [figure_worse $kind $delay $figure [lindex [dict get $figures $kind $name] 3]]} {
        dict set figures $kind $name [list $start [get_full_name [get_property $end endpoint]] \
          [get_property $end slack] $figure]
      }
    }
  }
  return $figures
}

# summary of a report against its printed paths
# every group with a WNS must have one path printed under it, whose slack is
# the WNS. returns the problems found
proc check_report {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set problems {}
  set summary {}
  set slacks {}
  set part head
  set group ""
  foreach line $lines {
    switch $part {
      head {
        if {[regexp {^group\s+WNS\s} $line]} {
          set part summary
        }
      }
      summary {
        if {[string trim $line] eq ""} {
          set part paths
        } elseif {[llength $line] >= 5 && ([string is double -strict [lindex $line 1]] || [lindex $line 1] eq "-")} {
          dict set summary [lindex $line 0] [lindex $line 1]
        } else {
          lappend problems "unread summary line '$line'"
        }
      }
      paths {
        if {[regexp {^=== (\S+)$} $line -> group]} {
          dict set slacks $group {}
        } elseif {$group ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
          dict lappend slacks $group $slack
        }
      }
    }
  }
  if {[dict size $summary] == 0} {
    lappend problems "no group summary"
  }
  dict for {name wns} $summary {
    if {$wns eq "-"} {
      if {[dict exists $slacks $name]} {
        lappend problems "group $name has no WNS but a path printed"
      }
      continue
    }
    if {![dict exists $slacks $name]} {
      lappend problems "group $name has WNS $wns but no path printed"
      continue
    }
    set printed [dict get $slacks $name]
    if {[llength $printed] != 1} {
      lappend problems "group $name has [llength $printed] paths printed ([join $printed {, }]), not one"
    } elseif {abs($printed - $wns) > 0.05} {
      lappend problems "group $name has WNS $wns in the summary but $printed on its path"
    }
  }
  dict for {name printed} $slacks {
    if {![dict exists $summary $name]} {
      lappend problems "path printed for group $name, which the summary lacks"
    }
  }
  return $problems
}
