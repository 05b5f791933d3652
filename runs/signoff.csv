name,figure,value
rxb,bench_dispatch_rate,0.9316
rxb,bench_egress0_busy,0.9296
rxb,bench_egress1_busy,0.9342
rxb,bench_recirculated_share,0.5001
rxb,bench_uncontended_recirc_cycles,9
rxb,bench_window_end_ns,7983.6
rxb,bench_window_start_ns,2424.7
rxb,cell_area_um2,16441.9
rxb,core_area_um2,97081.8
rxb,die_area_um2,97081.8
rxb,excepted_endpoints,4934
rxb,exceptions,20
rxb,hold_slack_ns,0.00822
rxb,max_delays_ns,11.111
rxb,period_ns,1.111
rxb,power_mw,145.31
rxb,setup_slack_ns,0.130822
rxb,synth_cells,65109
rxb,timed_endpoints,90581
rxb,wire_length_um,1.12e+06
rxb_1ghz,bench_dispatch_rate,0.9384
rxb_1ghz,bench_egress0_busy,0.94
rxb_1ghz,bench_egress1_busy,0.9408
rxb_1ghz,bench_recirculated_share,0.5005
rxb_1ghz,bench_uncontended_recirc_cycles,9
rxb_1ghz,bench_window_end_ns,7282.5
rxb_1ghz,bench_window_start_ns,2283.5
rxb_1ghz,cell_area_um2,16855.8
rxb_1ghz,core_area_um2,97081.8
rxb_1ghz,die_area_um2,97081.8
rxb_1ghz,excepted_endpoints,4930
rxb_1ghz,exceptions,20
rxb_1ghz,hold_slack_ns,0.002681
rxb_1ghz,max_delays_ns,11
rxb_1ghz,period_ns,1
rxb_1ghz,power_mw,162.411
rxb_1ghz,setup_slack_ns,0.022625
rxb_1ghz,synth_cells,65137
rxb_1ghz,timed_endpoints,90587
rxb_1ghz,wire_length_um,1.13034e+06
rxb_1ghz_b0,bench_dispatch_rate,0.927
rxb_1ghz_b0,bench_egress0_busy,0.9216
rxb_1ghz_b0,bench_egress1_busy,0.9316
rxb_1ghz_b0,bench_recirculated_share,0.5
rxb_1ghz_b0,bench_uncontended_recirc_cycles,9
rxb_1ghz_b0,bench_window_end_ns,7282.5
rxb_1ghz_b0,bench_window_start_ns,2283.5
rxb_1ghz_b0,cell_area_um2,16585.7
rxb_1ghz_b0,core_area_um2,97081.8
rxb_1ghz_b0,die_area_um2,97081.8
rxb_1ghz_b0,excepted_endpoints,5670
rxb_1ghz_b0,exceptions,19
rxb_1ghz_b0,hold_slack_ns,0.007647
rxb_1ghz_b0,max_delays_ns,11
rxb_1ghz_b0,period_ns,1
rxb_1ghz_b0,power_mw,123.598
rxb_1ghz_b0,setup_slack_ns,0.092951
rxb_1ghz_b0,synth_cells,66276
rxb_1ghz_b0,timed_endpoints,111289
rxb_1ghz_b0,wire_length_um,1.12568e+06
rxb_1ghz_eco1,bench_dispatch_rate,0.9384
rxb_1ghz_eco1,bench_egress0_busy,0.94
rxb_1ghz_eco1,bench_egress1_busy,0.9408
rxb_1ghz_eco1,bench_recirculated_share,0.5005
rxb_1ghz_eco1,bench_uncontended_recirc_cycles,9
rxb_1ghz_eco1,bench_window_end_ns,7282.5
rxb_1ghz_eco1,bench_window_start_ns,2283.5
rxb_1ghz_eco1,cell_area_um2,16855.8
rxb_1ghz_eco1,core_area_um2,97081.8
rxb_1ghz_eco1,die_area_um2,97081.8
rxb_1ghz_eco1,excepted_endpoints,4930
rxb_1ghz_eco1,exceptions,20
rxb_1ghz_eco1,hold_slack_ns,0.002326
rxb_1ghz_eco1,max_delays_ns,11
rxb_1ghz_eco1,period_ns,1
rxb_1ghz_eco1,power_mw,162.411
rxb_1ghz_eco1,setup_slack_ns,0.022683
rxb_1ghz_eco1,synth_cells,65118
rxb_1ghz_eco1,timed_endpoints,90587
rxb_1ghz_eco1,wire_length_um,1.13066e+06
rxb_b0,bench_dispatch_rate,0.9336
rxb_b0,bench_egress0_busy,0.9324
rxb_b0,bench_egress1_busy,0.9362
rxb_b0,bench_recirculated_share,0.4995
rxb_b0,bench_uncontended_recirc_cycles,9
rxb_b0,bench_window_end_ns,7983.6
rxb_b0,bench_window_start_ns,2424.7
rxb_b0,cell_area_um2,16945.5
rxb_b0,core_area_um2,97081.8
rxb_b0,die_area_um2,97081.8
rxb_b0,excepted_endpoints,5684
rxb_b0,exceptions,19
rxb_b0,hold_slack_ns,0.01162
rxb_b0,max_delays_ns,11.111
rxb_b0,period_ns,1.111
rxb_b0,power_mw,112.611
rxb_b0,setup_slack_ns,0.195859
rxb_b0,synth_cells,64983
rxb_b0,timed_endpoints,111322
rxb_b0,wire_length_um,1.13807e+06
rxb_eco1,bench_dispatch_rate,0.9316
rxb_eco1,bench_egress0_busy,0.9296
rxb_eco1,bench_egress1_busy,0.9342
rxb_eco1,bench_recirculated_share,0.5001
rxb_eco1,bench_uncontended_recirc_cycles,9
rxb_eco1,bench_window_end_ns,7983.6
rxb_eco1,bench_window_start_ns,2424.7
rxb_eco1,cell_area_um2,16441.9
rxb_eco1,core_area_um2,97081.8
rxb_eco1,die_area_um2,97081.8
rxb_eco1,excepted_endpoints,4934
rxb_eco1,exceptions,20
rxb_eco1,hold_slack_ns,0.00822
rxb_eco1,max_delays_ns,11.111
rxb_eco1,period_ns,1.111
rxb_eco1,power_mw,145.31
rxb_eco1,setup_slack_ns,0.129927
rxb_eco1,synth_cells,65318
rxb_eco1,timed_endpoints,90581
rxb_eco1,wire_length_um,1.12028e+06
