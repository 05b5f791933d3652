lassign $argv out_dir lib_dir
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# libraries
# the first flavour sets the time unit and gives the flops. macros are in ns,
# so their views come last.
foreach flavour {LVT RVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_EOL_nldm_*.lib]]
}
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib $kit/lib/NLDM/fakeregfile_128x64.lib
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $kit/lef/fakeram7_64x256.lef $kit/lef/fakeregfile_128x64.lef

# cells
# weak xp cells crowd the routing. DFFHQx4 and the other plain flops without
# a scan twin are barred, as are latches and scan flops, which layout inserts.
# flops come from the first flavour only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
read_rtl -top rxb $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == rxb_clock_gate" *]

# synthesis
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/ends.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/checks.txt
write_netlist $out_dir/rxb.v
