source flow/load.tcl
read_db [stage_db 11_final]
set ::clock_tree_built 1

# the copy of the mode's constraints has no set_driving_cell, which the model
# would otherwise count into every arc from the clock port
read_constraints
read_spef $::env(RESULTS_DIR)/11_final.spef

set work $::env(VIEW_WORK)
set mode $::env(VIEW_MODE)
set model $::env(VIEW_MODEL)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${model}_$corner -cell_name rxb $work/${model}_${corner}_written.lib
if {$mode eq "func" && $corner eq "SS_EOL"} {
  write_abstract_lef -bloat_occupied_layers $work/rxb_abstract.lef
}

# clock to output with and without the derates
# the written model derates its setup and hold checks but leaves its
# clock-to-output arcs at the nominal delay, so scripts/view_model.py scales
# each arc by the ratio of the two times measured here
proc output_times {} {
  set times {}
  foreach {delay edge} {max_rise late_rise max_fall late_fall min_rise early_rise min_fall early_fall} {
    foreach end [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_outputs] \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $end endpoint]]
      set time [get_property [lindex [get_property $end points] end] arrival]
      if {[dict exists $times $port $edge]} {
        set known [dict get $times $port $edge]
        if {[string match late* $edge] ? $time <= $known : $time >= $known} {
          continue
        }
      }
      dict set times $port $edge $time
    }
  }
  return $times
}

# input to output with and without the derates, for each input and output
# that a path joins, which the model's combinational arcs leave at the
# nominal delay as well. only the late side can be measured, because the
# constraints false-path the hold side of the resets, which are the only such
# inputs in shift, so scripts/view_model.py gives the early arcs the smallest
# early derate of the constraints
proc through_times {} {
  set inputs {}
  foreach end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to [all_outputs] \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    lappend inputs [get_full_name [get_property $end startpoint]]
  }
  set times {}
  foreach input [lsort -unique $inputs] {
    foreach {delay edge} {max_rise late_rise max_fall late_fall} {
      foreach end [find_timing_paths -path_delay $delay -from [get_ports $input] -to [all_outputs] \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set points [get_property $end points]
        set time [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        dict set times [list [get_full_name [get_property $end endpoint]] $input] $edge $time
      }
    }
  }
  return $times
}
set derated [output_times]
set derated_through [through_times]
unset_timing_derate
set nominal [output_times]
set nominal_through [through_times]

# ratios of clock to output
if {[dict size $derated] == 0 || [dict size $derated] != [dict size $nominal]} {
  error "views: clock to output of [dict size $derated] outputs with the derates and [dict size $nominal] without"
}
set handle [open $work/${model}_${corner}_derates.tsv w]
puts $handle [join {port late_rise late_fall early_rise early_fall} \t]
dict for {port times} $derated {
  set row [list $port]
  foreach edge {late_rise late_fall early_rise early_fall} {
    if {![dict exists $times $edge] || ![dict exists $nominal $port $edge]} {
      error "views: no $edge clock to output at $port"
    }
    lappend row [format %.6f [expr {[dict get $times $edge] / [dict get $nominal $port $edge]}]]
  }
  puts $handle [join $row \t]
}
close $handle
puts "views: clock to output of [dict size $derated] outputs of $mode measured with and without the derates"

# ratios of input to output
if {[lsort [dict keys $derated_through]] ne [lsort [dict keys $nominal_through]]} {
  error "views: input to output of [dict size $derated_through] pairs with the derates and [dict size $nominal_through] without"
}
set handle [open $work/${model}_${corner}_through.tsv w]
puts $handle [join {output input late_rise late_fall} \t]
dict for {pair times} $derated_through {
  set row $pair
  foreach edge {late_rise late_fall} {
    if {![dict exists $times $edge] || ![dict exists $nominal_through $pair $edge]} {
      error "views: no $edge input to output from [lindex $pair 1] to [lindex $pair 0]"
    }
    lappend row [format %.6f [expr {[dict get $times $edge] / [dict get $nominal_through $pair $edge]}]]
  }
  puts $handle [join $row \t]
}
close $handle
puts "views: input to output of [dict size $derated_through] pairs of $mode measured with and without the derates"
puts "views: model $model at $corner written"
