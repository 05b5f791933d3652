name,figure,value
rxb,bench_dispatch_rate,0.9316
rxb,bench_egress0_busy,0.9296
rxb,bench_egress1_busy,0.9342
rxb,bench_recirculated_share,0.5001
rxb,bench_uncontended_recirc_cycles,9
rxb,bench_window_end_ns,7983.6
rxb,bench_window_start_ns,2424.7
rxb,cell_area_um2,16350.4
rxb,core_area_um2,97081.8
rxb,die_area_um2,97081.8
rxb,excepted_endpoints,4928
rxb,exceptions,20
rxb,hold_slack_ns,0.007685
rxb,max_delays_ns,11.111
rxb,period_ns,1.111
rxb,power_mw,145.424
rxb,setup_slack_ns,0.103794
rxb,synth_cells,65109
rxb,timed_endpoints,90615
rxb,wire_length_um,1.11429e+06
rxb_1ghz,bench_dispatch_rate,0.9316
rxb_1ghz,bench_egress0_busy,0.9296
rxb_1ghz,bench_egress1_busy,0.9342
rxb_1ghz,bench_recirculated_share,0.5001
rxb_1ghz,bench_uncontended_recirc_cycles,9
rxb_1ghz,bench_window_end_ns,7983.6
rxb_1ghz,bench_window_start_ns,2424.7
rxb_1ghz,cell_area_um2,16452
rxb_1ghz,core_area_um2,97081.8
rxb_1ghz,die_area_um2,97081.8
rxb_1ghz,excepted_endpoints,4924
rxb_1ghz,exceptions,20
rxb_1ghz,hold_slack_ns,0.005599
rxb_1ghz,max_delays_ns,11
rxb_1ghz,period_ns,1
rxb_1ghz,power_mw,161.565
rxb_1ghz,setup_slack_ns,0.054001
rxb_1ghz,synth_cells,65137
rxb_1ghz,timed_endpoints,90597
rxb_1ghz,wire_length_um,1.11205e+06
