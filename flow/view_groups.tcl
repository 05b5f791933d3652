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

# a pattern that matches no port stops the report
proc group_ports {direction patterns} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    error "views: no $direction port matches $patterns"
  }
  return $ports
}

# worst path to each endpoint over the group's -from/-to queries, in ps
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
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
        dict set ends $pin [list $slack $end $query]
      }
    }
  }
  return $ends
}

# the worst path's port figure: for an input the setup or hold time that
# the path asks of the port against the clock edge at the clock port, for an
# output the clock-to-output time
proc port_figure {end direction delay} {
  set slack [get_property $end slack]
  set points [get_property $end points]
  if {$direction eq "output"} {
    return [get_property [lindex $points end] arrival]
  }
  set port_arrival [get_property [lindex $points 0] arrival]
  if {$delay eq "min"} {
    return [expr {$port_arrival - $slack}]
  }
  set period [get_property [get_property $end endpoint_clock] period]
  return [expr {$period - $port_arrival - $slack}]
}
