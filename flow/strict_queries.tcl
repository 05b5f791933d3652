# a constraint whose query matches nothing stops the flow, where the timer
# would only warn
proc strict_queries {script} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 $script} message]
  foreach query $queries {
    rename $query {}
    rename loose_$query $query
  }
  if {$failed} {
    error $message
  }
}
