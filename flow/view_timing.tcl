source flow/load.tcl
source flow/view_groups.tcl
read_db [stage_db 11_final]

# the constraints as sign-off reads them, so scan_en is 0 in func
set ::clock_tree_built 1
strict_queries [list read_sdc $::env(VIEW_SDC)]
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/11_final.spef

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEW_WORK)

# on-chip variation
# the constraints set the derates, and the session's own SDC must show them
set written $work/constraints_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
foreach {side factor} {early 0.95 late 1.05} {
  set kinds {}
  foreach line [split $text \n] {
    if {[regexp "^set_timing_derate (.*-$side.*) (\[0-9.\]+)\$" $line -> options value]
        && ![string match {*\[*} $line] && $value == $factor} {
      set named [regexp -all -inline {cell_delay|net_delay} $options]
      lappend kinds {*}[expr {[llength $named] ? $named : {cell_delay net_delay}}]
    }
  }
  foreach kind {cell_delay net_delay} {
    if {$kind ni $kinds} {
      error "views: no $side $kind derate of $factor in $written"
    }
  }
}
if {$corner eq "SS_EOL"} {
  file copy -force $written $views/rxb_$mode.sdc
}

# groups
set groups {}
foreach {name direction patterns} $port_groups {
  set ports [group_ports $direction $patterns]
  if {$direction eq "input"} {
    dict set groups $name [list [list $ports ""]]
  } else {
    dict set groups $name [list [list "" $ports]]
  }
  dict set directions $name $direction
  dict set sizes $name "[llength $ports] ports"
}

set macros [concat [get_cells -quiet -filter "ref_name =~ fakeram*" *] [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
foreach clock {core_clk pclk} {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[lsearch -exact $macros $cell] < 0} {
      lappend flops($clock) $cell
    }
  }
}
foreach {name objects} [list macros $macros clock_gates $gates core_clk_flops $flops(core_clk) pclk_flops $flops(pclk)] {
  if {[llength $objects] == 0} {
    error "views: the $name match nothing"
  }
}

# register to register within a clock, clock gates included
dict set groups reg2reg [list \
  [list $flops(core_clk) [concat $flops(core_clk) $gates]] \
  [list $flops(pclk) $flops(pclk)]]
dict set sizes reg2reg "[llength $flops(core_clk)] + [llength $flops(pclk)] flops, [llength $gates] gates"
dict set groups macro [list [list "" $macros] [list $macros ""]]
dict set sizes macro "[llength $macros] macros"

# crossings: the set_max_delay paths between the clocks
dict set groups crossing [list \
  [list $flops(pclk) [concat $flops(core_clk) $gates $macros]] \
  [list [concat $flops(core_clk) $macros] $flops(pclk)]]
dict set sizes crossing "[llength $flops(pclk)] pclk flops"

# reports
set reports $::env(VIEW_REPORTS)
foreach check $::env(VIEW_CHECKS) {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set report $reports/timing_${mode}_${check}_$corner.rpt
  set figures [open $work/figures_${mode}_${check}_$corner.tsv w]
  set out [open $report w]
  puts $out "$check timing of mode $mode at $corner"
  puts $out "layout [stage_db 11_final], parasitics $::env(RESULTS_DIR)/11_final.spef, constraints $::env(VIEW_SDC)"
  puts $out "the constraints set the derates: cells and nets 0.95 early and 1.05 late, the macros 0.90 and 1.10"
  puts $out "times in ps\n"
  puts $out [format "%-10s %10s %10s %8s %9s  %s" group WNS TNS failing endpoints objects]

  set covered {}
  set worst {}
  foreach name [dict keys $groups] {
    set ends [group_ends [dict get $groups $name] $delay]
    set tns 0.0
    set failing 0
    set wns ""
    dict for {pin entry} $ends {
      lassign $entry slack start end
      dict set covered $pin 1
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
        dict set worst $name [list $start $end]
      }
    }
    if {$wns eq ""} {
      puts $out [format "%-10s %10s %10s %8d %9d  %s" $name - - 0 0 [dict get $sizes $name]]
      continue
    }
    puts $out [format "%-10s %10.1f %10.1f %8d %9d  %s" $name $wns $tns $failing [dict size $ends] [dict get $sizes $name]]

    # port figures
    if {[dict exists $directions $name] && $name ni $unbudgeted_groups} {
      set direction [dict get $directions $name]
      set ports [lindex [dict get $groups $name] 0 [expr {$direction eq "input" ? 0 : 1}]]
      dict for {kind found} [port_figures $direction $ports $delay] {
        dict for {port entry} $found {
          lassign $entry start end slack figure
          puts $figures [join [list $name $kind $port $start $end [format %.2f $slack] [format %.2f $figure]] \t]
        }
      }
    }
  }
  close $figures

  # every timed endpoint must fall in some group
  set missed {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $covered $pin]} {
      lappend missed "$pin [format %.1f [get_property $end slack]]"
    }
  }
  puts $out "\nendpoints in no group: [llength $missed]"
  foreach line [lrange $missed 0 19] {
    puts $out "  $line"
  }
  puts $out "\nworst paths of each group"
  close $out

  # the path of each group's summary line, found again from its ends
  dict for {name entry} $worst {
    lassign $entry start end
    set out [open $report a]
    puts $out "\n=== $name"
    close $out
    report_checks -path_delay $delay -from $start -to $end -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
  if {[llength $missed] > 0} {
    error "views: [llength $missed] $check endpoints fall in no group, see $report"
  }
  set problems [check_report $report]
  if {[llength $problems] > 0} {
    error "views: [join $problems {; }] in $report"
  }
  puts "views: $check report of $mode at $corner checked, each group's WNS on its printed path"
  puts "views: $check report of $mode at $corner written"
}
