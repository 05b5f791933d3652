source flow/load.tcl
read_db [stage_db 5_scan_stitch]
read_constraints

# the chains' new nets pull their flops together again
set options [list -incremental -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# macro clock gates
# a clock gate whose output clocks a macro stands beside that clock pin, in
# the nearest free run of the rows, and is fixed there before the repairs,
# so that its output stays a short leaf net and its enable is timed from its
# real place. a macro clock pin loads its gate like 25 register clock pins
# (25 fF), over which the gate that the tree stage sizes by count gave
# 160 ps edges, so each gate takes the kit's strongest clock gate here
source flow/rows.tcl
set macro_gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set macro_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pin NULL
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set pin $term
    }
  }
  if {$pin eq "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no shape for the clock pin [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set macro [$pin getInst]
  set box [$macro getBBox]
  $gate swapMaster $macro_gate_cell
  set run [$macro_gate_cell getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set left [expr {[$box xMin] - $run}]
  } else {
    set left [$box xMax]
  }
  lassign [free_spot fixed $left $pin_y $run] start bottom orient
  block_span fixed $start $bottom [expr {$start + $run}] [expr {$bottom + $row_height}]
  $gate setOrient $orient
  $gate setLocation $start $bottom
  $gate setPlacementStatus FIRM
  puts [format "macro clock gate %s at (%.3f, %.3f) for %s/%s at (%.3f, %.3f)" [$gate getName] \
    [expr {double($start) / $dbu}] [expr {double($bottom) / $dbu}] [$macro getName] [[$pin getMTerm] getName] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  incr macro_gates
}
puts "macro clock gates: $macro_gates"

# slew and load repair
# the crossbar's source buses leave placement with 240 to 280 ps edges on long
# wires, over the 120 ps limit, and those edges set its worst paths
estimate_parasitics -placement
repair_design

# setup repair, with scan_en at 0 as in functional operation
# synthesis leaves the crossbar's paths with chains of small inverters and
# buffers sized without wires, and a path from a return lane through its
# destination's multiplexer, which sits near the middle of the die, and back
# to a dispatch port crosses the die twice (-133.6 ps on 056e6b7 without
# this repair). the shift paths keep scan_en free for the repairs after the
# clock tree
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

source flow/port_buffers.tcl

detailed_placement

# spare cells, in free runs of the legal placement
if {$::env(SPARES)} {
  source flow/spares.tcl
}
check_placement -verbose

# checks
set setup_report $::env(RESULTS_DIR)/6_place.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks > $setup_report

# the spare flops have their clock pins tied low, so they are the only
# unclocked registers that the report may list
set report [open $setup_report]
set lines [split [string trimright [read $report]] "\n"]
close $report
set gaps {}
set spares 0
set listed -1
foreach line $lines {
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> listed]} {
    continue
  }
  if {$listed >= 0 && [regexp {^\s+spare_\d+_\d+_dffhqn/CLK$} $line]} {
    incr spares
    continue
  }
  if {$line ne ""} {
    lappend gaps $line
  }
}
if {[llength $gaps] > 0 || ($listed >= 0 && $listed != $spares)} {
  error "constraints leave gaps, see $setup_report"
}
puts "unclocked registers: $spares, all of them spare flops"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
# the placement target is read in functional operation
set_case_analysis 0 [get_ports scan_en]
puts "functional operation (scan_en at 0):"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(RESULTS_DIR)/6_place.func_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $::env(RESULTS_DIR)/6_place.func_paths.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(RESULTS_DIR)/6_place.ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $::env(RESULTS_DIR)/6_place.paths.rpt
if {[check_routability -report_file $::env(RESULTS_DIR)/6_place.congestion.rpt] == 0} {
  puts "placement: global routing estimate shows overflow"
}

save_stage 6_place
write_verilog $::env(RESULTS_DIR)/6_place.v
