name,figure,value
plumbago,bench_cycles,10677
plumbago,bench_peak_lanes,2
plumbago,bench_readout_cycles,4096
plumbago,bench_sustained_updates_per_kcycle,1000
plumbago,bench_workload_dropped_peaks,0
plumbago,bench_workload_end_ns,50950
plumbago,bench_workload_start_ns,16772
plumbago,cell_area_um2,744339
plumbago,core_area_um2,3.6202e+06
plumbago,die_area_um2,3.80276e+06
plumbago,excepted_endpoints,5478
plumbago,exceptions,14
plumbago,hold_slack_ns,0.07953
plumbago,max_delays_ns,48.333
plumbago,outline_aspect,2.21033
plumbago,period_ns,8.333
plumbago,power_mw,23.7767
plumbago,setup_slack_ns,0.913062
plumbago,synth_cells,35809
plumbago,timed_endpoints,27995
plumbago,update_rate_margin,0
plumbago,wire_length_um,2.84162e+06
plumbago_140mhz,bench_cycles,10973
plumbago_140mhz,bench_peak_lanes,2
plumbago_140mhz,bench_readout_cycles,4096
plumbago_140mhz,bench_sustained_updates_per_kcycle,1000
plumbago_140mhz,bench_workload_dropped_peaks,0
plumbago_140mhz,bench_workload_end_ns,45318
plumbago_140mhz,bench_workload_start_ns,16020
plumbago_140mhz,cell_area_um2,742133
plumbago_140mhz,core_area_um2,3.6202e+06
plumbago_140mhz,die_area_um2,3.80276e+06
plumbago_140mhz,excepted_endpoints,5478
plumbago_140mhz,exceptions,14
plumbago_140mhz,hold_slack_ns,0.127949
plumbago_140mhz,max_delays_ns,47.143
plumbago_140mhz,outline_aspect,2.21033
plumbago_140mhz,period_ns,7.143
plumbago_140mhz,power_mw,26.7632
plumbago_140mhz,setup_slack_ns,0.492038
plumbago_140mhz,synth_cells,35831
plumbago_140mhz,timed_endpoints,27995
plumbago_140mhz,update_rate_margin,0
plumbago_140mhz,wire_length_um,2.90329e+06
plumbago_140mhz_eco1,bench_cycles,10987
plumbago_140mhz_eco1,bench_ident,304
plumbago_140mhz_eco1,bench_peak_lanes,2
plumbago_140mhz_eco1,bench_readout_cycles,4096
plumbago_140mhz_eco1,bench_sustained_updates_per_kcycle,1000
plumbago_140mhz_eco1,bench_workload_dropped_peaks,0
plumbago_140mhz_eco1,bench_workload_end_ns,45418
plumbago_140mhz_eco1,bench_workload_start_ns,16120
plumbago_140mhz_eco1,cell_area_um2,751358
plumbago_140mhz_eco1,core_area_um2,3.6202e+06
plumbago_140mhz_eco1,die_area_um2,3.80276e+06
plumbago_140mhz_eco1,excepted_endpoints,5478
plumbago_140mhz_eco1,exceptions,14
plumbago_140mhz_eco1,hold_slack_ns,0.127962
plumbago_140mhz_eco1,max_delays_ns,47.143
plumbago_140mhz_eco1,outline_aspect,2.21033
plumbago_140mhz_eco1,period_ns,7.143
plumbago_140mhz_eco1,power_mw,26.7348
plumbago_140mhz_eco1,setup_slack_ns,0.492038
plumbago_140mhz_eco1,synth_cells,35804
plumbago_140mhz_eco1,timed_endpoints,27995
plumbago_140mhz_eco1,update_rate_margin,0
plumbago_140mhz_eco1,wire_length_um,2.91097e+06
plumbago_eco1,bench_cycles,10684
plumbago_eco1,bench_ident,272
plumbago_eco1,bench_peak_lanes,2
plumbago_eco1,bench_readout_cycles,4096
plumbago_eco1,bench_sustained_updates_per_kcycle,1000
plumbago_eco1,bench_workload_dropped_peaks,0
plumbago_eco1,bench_workload_end_ns,51008
plumbago_eco1,bench_workload_start_ns,16831
plumbago_eco1,cell_area_um2,753555
plumbago_eco1,core_area_um2,3.6202e+06
plumbago_eco1,die_area_um2,3.80276e+06
plumbago_eco1,excepted_endpoints,5478
plumbago_eco1,exceptions,14
plumbago_eco1,hold_slack_ns,0.07953
plumbago_eco1,max_delays_ns,48.333
plumbago_eco1,outline_aspect,2.21033
plumbago_eco1,period_ns,8.333
plumbago_eco1,power_mw,23.7627
plumbago_eco1,setup_slack_ns,0.913062
plumbago_eco1,synth_cells,35817
plumbago_eco1,timed_endpoints,27995
plumbago_eco1,update_rate_margin,0
plumbago_eco1,wire_length_um,2.84813e+06
plumbago_four_bank,bench_clear_cycles,1034
plumbago_four_bank,bench_cycles,11198
plumbago_four_bank,bench_ident,336
plumbago_four_bank,bench_peak_lanes,2
plumbago_four_bank,bench_readout_cycles,4096
plumbago_four_bank,bench_sustained_updates_per_kcycle,1000
plumbago_four_bank,bench_workload_dropped_peaks,0
plumbago_four_bank,bench_workload_end_ns,55292
plumbago_four_bank,bench_workload_start_ns,21114
plumbago_four_bank,cell_area_um2,541758
plumbago_four_bank,core_area_um2,2.94893e+06
plumbago_four_bank,die_area_um2,3.11373e+06
plumbago_four_bank,excepted_endpoints,4430
plumbago_four_bank,exceptions,14
plumbago_four_bank,hold_slack_ns,0.123885
plumbago_four_bank,max_delays_ns,48.333
plumbago_four_bank,outline_aspect,2.19622
plumbago_four_bank,period_ns,8.333
plumbago_four_bank,power_mw,22.1136
plumbago_four_bank,setup_slack_ns,0.721302
plumbago_four_bank,synth_cells,27874
plumbago_four_bank,timed_endpoints,19083
plumbago_four_bank,update_rate_margin,0
plumbago_four_bank,wire_length_um,1.86106e+06
plumbago_four_lane,bench_cycles,10677
plumbago_four_lane,bench_peak_lanes,4
plumbago_four_lane,bench_readout_cycles,4096
plumbago_four_lane,bench_sustained_updates_per_kcycle,2000
plumbago_four_lane,bench_workload_dropped_peaks,0
plumbago_four_lane,bench_workload_end_ns,50950
plumbago_four_lane,bench_workload_start_ns,16772
plumbago_four_lane,cell_area_um2,826439
plumbago_four_lane,core_area_um2,3.80969e+06
plumbago_four_lane,die_area_um2,3.99615e+06
plumbago_four_lane,excepted_endpoints,5634
plumbago_four_lane,exceptions,14
plumbago_four_lane,hold_slack_ns,0.091589
plumbago_four_lane,max_delays_ns,48.333
plumbago_four_lane,outline_aspect,2.17005
plumbago_four_lane,period_ns,8.333
plumbago_four_lane,power_mw,31.375
plumbago_four_lane,setup_slack_ns,0.588469
plumbago_four_lane,synth_cells,42222
plumbago_four_lane,timed_endpoints,29823
plumbago_four_lane,update_rate_margin,0
plumbago_four_lane,wire_length_um,3.52829e+06
plumbago_four_lane_eco1,bench_cycles,10684
plumbago_four_lane_eco1,bench_ident,288
plumbago_four_lane_eco1,bench_peak_lanes,4
plumbago_four_lane_eco1,bench_readout_cycles,4096
plumbago_four_lane_eco1,bench_sustained_updates_per_kcycle,2000
plumbago_four_lane_eco1,bench_workload_dropped_peaks,0
plumbago_four_lane_eco1,bench_workload_end_ns,51008
plumbago_four_lane_eco1,bench_workload_start_ns,16831
plumbago_four_lane_eco1,cell_area_um2,837915
plumbago_four_lane_eco1,core_area_um2,3.80969e+06
plumbago_four_lane_eco1,die_area_um2,3.99615e+06
plumbago_four_lane_eco1,excepted_endpoints,5634
plumbago_four_lane_eco1,exceptions,14
plumbago_four_lane_eco1,hold_slack_ns,0.091561
plumbago_four_lane_eco1,max_delays_ns,48.333
plumbago_four_lane_eco1,outline_aspect,2.17005
plumbago_four_lane_eco1,period_ns,8.333
plumbago_four_lane_eco1,power_mw,31.3584
plumbago_four_lane_eco1,setup_slack_ns,0.588397
plumbago_four_lane_eco1,synth_cells,42175
plumbago_four_lane_eco1,timed_endpoints,29823
plumbago_four_lane_eco1,update_rate_margin,0
plumbago_four_lane_eco1,wire_length_um,3.5433e+06
plumbago_square,bench_cycles,10684
plumbago_square,bench_ident,320
plumbago_square,bench_peak_lanes,2
plumbago_square,bench_readout_cycles,4096
plumbago_square,bench_sustained_updates_per_kcycle,1000
plumbago_square,bench_workload_dropped_peaks,0
plumbago_square,bench_workload_end_ns,51008
plumbago_square,bench_workload_start_ns,16831
plumbago_square,cell_area_um2,751443
plumbago_square,core_area_um2,3.58515e+06
plumbago_square,die_area_um2,3.74921e+06
plumbago_square,excepted_endpoints,5478
plumbago_square,exceptions,14
plumbago_square,hold_slack_ns,0.088276
plumbago_square,max_delays_ns,48.333
plumbago_square,outline_aspect,0.997061
plumbago_square,period_ns,8.333
plumbago_square,power_mw,23.5725
plumbago_square,setup_slack_ns,0.57126
plumbago_square,synth_cells,35826
plumbago_square,timed_endpoints,27995
plumbago_square,update_rate_margin,0
plumbago_square,wire_length_um,3.02601e+06
