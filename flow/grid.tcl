source flow/load.tcl
read_db [stage_db 1_floorplan]

source $::env(PDN_TCL)

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_grid
