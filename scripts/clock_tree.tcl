proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock_tree: $name is not set"
  }
  return $default
}

set out_dir [setting CLOCK_TREE_DIR build/reports/clock_tree]
set skew_limit [setting CLOCK_TREE_SKEW 80]
set insertion_limit [setting CLOCK_TREE_INSERTION 350]
set clocks [setting CLOCK_TREE_CLOCKS "core_clk pclk"]

# table of every corner, once each corner has run in its own session
if {[setting CLOCK_TREE_STEP corner] eq "summary"} {
  set corners [setting CLOCK_TREE_CORNERS]
  set table [list [list corner clock pins "min ps" "max ps" "skew ps" verdict]]
  set problems {}
  set source_line {none none}
  foreach corner $corners {
    set path $out_dir/$corner.txt
    if {![file exists $path]} {
      lappend problems "$corner: no result ($path)"
      continue
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set seen {}
    foreach line $lines {
      switch -- [lindex $line 0] {
        source {
          set source_line [lrange $line 1 end]
        }
        clock {
          lassign $line - clock pins minimum maximum skew
          set over {}
          if {$skew > $skew_limit} {
            lappend over skew
            lappend problems "$corner $clock: skew $skew ps over $skew_limit"
          }
          if {$maximum > $insertion_limit} {
            lappend over insertion
            lappend problems "$corner $clock: insertion $maximum ps over $insertion_limit"
          }
          set verdict [expr {[llength $over] > 0 ? "[join $over { and }] over" : "pass"}]
          lappend table [list $corner $clock $pins $minimum $maximum $skew $verdict]
          lappend seen $clock
        }
        unclocked {
          lappend problems "$corner: [lindex $line 1] sink pins without a clock arrival, first [lindex $line 2]"
        }
        default {
          lappend problems "$corner: unread line '$line'"
        }
      }
    }
    foreach clock $clocks {
      if {$clock ni $seen} {
        lappend problems "$corner: no result for $clock"
      }
    }
  }

  set widths {}
  foreach column [lindex $table 0] {
    lappend widths 0
  }
  foreach row $table {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set report [open [setting CLOCK_TREE_REPORT build/reports/clock_tree.txt] w]
  puts $report "clock tree of [lindex $source_line 0], parasitics [lindex $source_line 1]"
  puts $report ""
  puts $report "Latency is the late arrival of the rising clock edge at every register and macro clock pin, from the"
  puts $report "clock port, with propagated clocks and the functional constraints (their 5% late derate included)."
  puts $report "Skew is the largest minus the smallest of these latencies in one clock. Limits: skew $skew_limit ps,"
  puts $report "insertion $insertion_limit ps, and every pin must have a clock arrival. Each corner ran in its own session."
  puts $report ""
  foreach row $table {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $report [string trimright [join $cells "  "]]
    puts [string trimright [join $cells "  "]]
  }
  puts $report ""
  if {[llength $problems] > 0} {
    puts $report "FAIL"
    foreach problem $problems {
      puts $report $problem
      puts "clock_tree: $problem"
    }
  } else {
    puts $report "PASS"
  }
  close $report
  if {[llength $problems] > 0} {
    puts "clock_tree: FAIL"
    exit 1
  }
  puts "clock_tree: PASS"
  exit 0
}

# one corner
set corner [setting CLOCK_TREE_CORNER]
set platform [setting PLATFORM_DIR]
set design [setting CLOCK_TREE_DESIGN]
set spef [setting CLOCK_TREE_SPEF none]
set started [clock seconds]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}

# cell views of the corner, flavours L, R and SL, with the platform's file dates
# the kit holds two SIMPLE RVT FF views, and the dates pick the one that the
# platform uses at every corner
if {$corner eq "SS_EOL"} {
  set libs [lsort [glob -nocomplain [setting EOL_LIB_DIR build/lib/SS_EOL]/*.lib]]
  if {[llength $libs] != 15} {
    error "clock_tree: [llength $libs] end-of-life views, 15 expected"
  }
} else {
  set libs {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "clock_tree: no single $group $flavour view at $corner"
      }
      lappend libs [lindex $found 0]
    }
  }
}
# the macros have a typical view only, and come after the cells, since the
# first file sets the time unit
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}
set ::clock_tree_built 1
read_sdc [setting CLOCK_TREE_SDC]
set_propagated_clock [all_clocks]

if {$spef ne "none"} {
  read_spef $spef
  set parasitics $spef

  # a clock net that the SPEF misses would read as a wire without delay
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [string map {\\ {}} [$net getName]] 1
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing [dict create]
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_tree: cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [dict exists $clock_nets [string map {\\ {}} [get_full_name $net]]]} {
      dict set missing [get_full_name $net] 1
    }
  }
  if {[dict size $missing] > 0} {
    error "clock_tree: [dict size $missing] of [dict size $clock_nets] clock nets without parasitics in $spef,\
      first [lindex [dict keys $missing] 0]"
  }
  puts "clock_tree: $corner: every clock net of [dict size $clock_nets] has parasitics"
} else {
  # clock wires are estimated on M5, the middle of the leaf layers, because
  # the leaves hold most of the clock wire and the platform's clock value
  # is far above any of them
  source [setting SET_RC_TCL]
  set_wire_rc -clock -layer [setting CLOCK_TREE_WIRE_LAYER M5]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# register clock pins, and every clock pin of a macro
set sinks [all_registers -edge_triggered -clock_pins]
set names {}
foreach pin $sinks {
  dict set names [get_full_name $pin] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_tree: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set name [get_full_name $pin]
    if {[dict exists $names $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks $pin
      dict set names $name 1
    }
  }
}

# the spare flip-flops have their clock pins on their cluster's tie-low net,
# so they are set aside, and only they may be
set tied 0
set clocked {}
foreach pin $sinks {
  set net [get_net -of_objects $pin]
  if {$net ne "" && [regexp {^spare_\d+_tie_lo$} [get_full_name $net]] && [regexp {^spare_\d+_\d+_\w+/CLK$} [get_full_name $pin]]} {
    incr tied
  } else {
    lappend clocked $pin
  }
}
set sinks $clocked
puts "clock_tree: $corner: $tied spare clock pins tied low, not sinks"

set unclocked {}
foreach clock $clocks {
  set latency($clock) {}
}
foreach pin $sinks {
  set found 0
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![info exists latency($name)]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e9} {
      continue
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    lappend latency($name) [list [expr {$arrival - $edge}] [get_full_name $pin]]
    set found 1
  }
  if {!$found} {
    lappend unclocked [get_full_name $pin]
  }
}

file mkdir $out_dir
set result [open $out_dir/$corner.txt w]
puts $result [list source $design $parasitics]
foreach clock $clocks {
  set values [lsort -real -index 0 $latency($clock)]
  if {[llength $values] == 0} {
    puts "clock_tree: $corner $clock: no sink pins"
    continue
  }
  lassign [lindex $values 0] minimum first
  lassign [lindex $values end] maximum last
  puts $result [list clock $clock [llength $values] [format %.1f $minimum] [format %.1f $maximum] \
    [format %.1f [expr {$maximum - $minimum}]]]
  puts [format "clock_tree: %s %s: %d pins, latency %.1f ps (%s) to %.1f ps (%s)" \
    $corner $clock [llength $values] $minimum $first $maximum $last]
}
if {[llength $unclocked] > 0} {
  puts $result [list unclocked [llength $unclocked] [lindex $unclocked 0]]
  puts "clock_tree: $corner: [llength $unclocked] sink pins without a clock arrival, first [lindex $unclocked 0]"
}
close $result
puts "clock_tree: $corner done in [expr {[clock seconds] - $started}] s"
