set_thread_count $::env(NUM_CORES)

# libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# cell views first, since the first file sets the time unit
foreach pattern $::env(LIB_FILES) {
  set files [lsort [glob -nocomplain $pattern]]
  if {$files eq ""} {
    error "no timing views match $pattern"
  }
  foreach lib $files {
    read_liberty $lib
  }
}

proc stage_db {name} {
  return $::env(RESULTS_DIR)/$name.odb
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc read_constraints {} {
  # scan_en is left free, so the flow also sees the shift paths
  set ::scan_free 1
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}
