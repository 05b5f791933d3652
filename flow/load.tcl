set_thread_count $::env(NUM_CORES)

# libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# cell views first, since the first file sets the time unit
# stages from the clock tree on also load the fast corner, for hold
proc read_views {patterns args} {
  foreach pattern $patterns {
    set files [lsort [glob -nocomplain $pattern]]
    if {$files eq ""} {
      error "no timing views match $pattern"
    }
    foreach lib $files {
      read_liberty {*}$args $lib
    }
  }
}
if {[info exists ::two_corners] && $::two_corners} {
  define_corners slow fast
  read_views $::env(LIB_FILES) -corner slow
  read_views $::env(FAST_LIB_FILES) -corner fast
} else {
  read_views $::env(LIB_FILES)
}

# tool hooks
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc stage_db {name} {
  return $::env(RESULTS_DIR)/$name.odb
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

source flow/strict_queries.tcl

proc read_constraints {} {
  # scan_en is left free, so the flow also sees the shift paths
  set ::scan_free 1
  strict_queries [list read_sdc $::env(SDC_FILE)]
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}
