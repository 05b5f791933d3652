source flow/load.tcl
read_db [stage_db 2_grid]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops and their scan twins
# a flop without a twin cannot join a chain, so it stops the flow
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  # swapMaster needs equal pin lists, so the scan flop is a new
  # instance under the old name, wired to the same nets and in the same
  # placement group (the floorplan's fences)
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan swap: $swapped flops"

source flow/supply.tcl
save_stage 3_scan_swap
