# hold guard on the core clock's input ports
# the router's extraction puts some clock branches earlier against the mean
# arrival than sign-off's extraction does, so input ports looked better here
# than at sign-off: on the 900 MHz record layout of B0, the link 6 return
# ports into their lane had 17.6 ps of hold at FF in this flow and 8.2 ps at
# sign-off. lowering their min input delay in the repair alone makes the
# hold buffers cover that gap; the written constraints keep a min delay of 0.
# the port groups and the reference are those that the constraints set
if {$::env(PORT_HOLD_GUARD) > 0} {
  set guarded [concat $::processor_in $::arrival_in $::egress_in]
  set_input_delay {*}$::core -min [expr {-$::env(PORT_HOLD_GUARD)}] $guarded
  puts "port hold guard: [llength $guarded] ports, $::env(PORT_HOLD_GUARD) ps"
}
