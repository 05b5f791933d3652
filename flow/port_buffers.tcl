# port buffers
# after a repair, a port that meets a gate other than a buffer, inverter,
# flop, clock gate or macro gets a buffer of its own. buffering every port
# instead added 2,667 cells beside the link pins. the later repairs can take
# a port's own inverters out, which left arr0_tvalid and apb_paddr[5] bare
# on two B0 layouts, so each repair stage runs this again
proc is_plain {inst} {
  return [regexp {^(BUF|HB|INV|DFF|SDF|ICG|fake)} [[$inst getMaster] getName]]
}

set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in {core_clk pclk} || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach term [$net getITerms] {
    if {![is_plain [$term getInst]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  # an output that its own port buffer already drives: logic that a later
  # repair hung on the port's net goes back to the buffer's input net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match port_buffer* [[$driver getInst] getName]]} {
    set inner [[[$driver getInst] findITerm A] getNet]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![is_plain [$term getInst]]} {
        $term disconnect
        $term connect $inner
      }
    }
    continue
  }

  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_net]
  # later repairs would take the buffer out again, as they did on two ports
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers: $port_buffers"
