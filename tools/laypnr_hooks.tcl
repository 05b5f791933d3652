# layer range for a list of clock nets, by name
proc clock_net_layers {names layers} {
  if {[llength $names] > 0} {
    set_net_routing -layers $layers [get_nets $names]
  }
}
