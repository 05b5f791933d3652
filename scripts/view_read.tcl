set kind $::env(VIEW_READ)

# timing reports
if {$kind eq "report"} {
  source flow/view_groups.tcl
  set reports {}
  foreach pattern $::env(VIEW_REPORTS) {
    set found [lsort [glob -nocomplain $pattern]]
    if {$found eq ""} {
      error "views: no timing report matches $pattern"
    }
    lappend reports {*}$found
  }
  foreach report $reports {
    set problems [check_report $report]
    if {[llength $problems] > 0} {
      error "views: [join $problems {; }] in $report"
    }
  }
  puts "views: [llength $reports] timing reports, each group's WNS the slack of the path printed under it"
  puts "views: reports read back"
  exit
}

set views $::env(VIEWS_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# timing model with the abstract, under a top level that instantiates rxb
if {$kind eq "model"} {
  source flow/view_groups.tcl
  set corner $::env(VIEW_CORNER)
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster rxb]
  if {$master eq "NULL" || $master eq ""} {
    error "views: no macro rxb in $::env(VIEW_LEF)"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set lef_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr lef_pins
    }
  }
  set handle [open $::env(VIEW_NOTCH)]
  lassign [read $handle] notch_x notch_y
  close $handle
  set notch_x [expr {round($notch_x * $dbu)}]
  set notch_y [expr {round($notch_y * $dbu)}]
  set blocked 0
  foreach box [$master getObstructions] {
    incr blocked
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      error "views: obstruction on [[$box getTechLayer] getName] reaches into the notch"
    }
  }
  if {$blocked == 0} {
    error "views: the abstract has no obstruction"
  }
  puts "views: abstract rxb [format %.3f $width] x [format %.3f $height] um, $lef_pins signal pins, $blocked obstructions outside the notch"

  # the early model times min paths and the late one max paths
  set model $::env(VIEW_MODEL)
  read_liberty -min $views/${model}_${corner}_early.lib
  read_liberty -max $views/${model}_${corner}_late.lib
  read_verilog $::env(VIEW_TOP)
  link_design rxb_top
  set model_pins [llength [get_pins u_rxb/*]]
  set top_ports [llength [get_ports *]]
  if {$model_pins != $top_ports || $model_pins != $lef_pins} {
    error "views: rxb has $model_pins pins in the model, $lef_pins in the abstract and $top_ports ports at the top"
  }
  read_sdc $::env(VIEW_SDC)

  set figures [open $::env(VIEW_FIGURES) w]
  foreach delay {max min} {
    foreach {name direction patterns} $port_groups {
      if {$name in $unbudgeted_groups} {
        continue
      }
      set found [port_figures $direction [group_ports $direction $patterns] $delay u_rxb/]
      if {![dict exists $found $direction]} {
        error "views: no $delay path of group $name through the model"
      }
      dict for {kind entries} $found {
        dict for {port entry} $entries {
          lassign $entry start end slack figure
          puts $figures [join [list $delay $name $kind $port $start $end [format %.2f $slack] [format %.2f $figure]] \t]
        }
      }
    }
  }
  close $figures
  puts "views: model $model at $corner timed under rxb_top, read back"
  exit
}

# the routed netlist, and the parasitics or constraints on it
read_verilog $views/rxb.v
link_design rxb

# fill, decap and tap cells have no timing view; any other cell must link
set cells 0
set physical 0
foreach inst [get_cells *] {
  incr cells
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    set reference [get_property $inst ref_name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $reference]} {
      error "views: instance [get_full_name $inst] of $reference has no timing view"
    }
    incr physical
  }
}
puts "views: netlist linked, $cells instances, $physical of them fill, decap and tap cells"
switch $kind {
  netlist {}
  spef {
    read_spef $views/rxb.spef

    # a driver may lack parasitics only where its net has no load
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "views: no annotation count from the SPEF read"
    }
    set loaded 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {![string match */* $name] || [string match "Found*" $name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
      }
    }
    if {$loaded > 0} {
      error "views: $loaded drivers with loads have no parasitics in the SPEF"
    }
    puts "views: SPEF annotated, $unannotated unannotated drivers, none of them with a load"
  }
  sdc {
    source flow/strict_queries.tcl
    strict_queries [list read_sdc $::env(VIEW_SDC)]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {core_clk pclk}} {
      error "views: clocks $clocks in $::env(VIEW_SDC)"
    }
    report_checks -path_delay max -format end -group_path_count 1
  }
  default {
    error "views: no read-back of kind $kind"
  }
}
puts "views: $kind read back"
