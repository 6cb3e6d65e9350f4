name,figure,value
plumbago,bench_cycles,10677
plumbago,bench_peak_lanes,2
plumbago,bench_readout_cycles,4096
plumbago,bench_sustained_updates_per_kcycle,1000
plumbago,bench_workload_dropped_peaks,0
plumbago,bench_workload_end_ns,50950
plumbago,bench_workload_start_ns,16772
plumbago,cell_area_um2,761190
plumbago,core_area_um2,3.6202e+06
plumbago,die_area_um2,3.80276e+06
plumbago,excepted_endpoints,5322
plumbago,exceptions,14
plumbago,hold_slack_ns,0.060118
plumbago,max_delays_ns,48.333
plumbago,outline_aspect,2.21033
plumbago,period_ns,8.333
plumbago,power_mw,41.5785
plumbago,setup_slack_ns,0.760601
plumbago,synth_cells,38880
plumbago,timed_endpoints,27781
plumbago,update_rate_margin,0
plumbago,wire_length_um,2.92896e+06
plumbago_four_lane,bench_cycles,10677
plumbago_four_lane,bench_peak_lanes,4
plumbago_four_lane,bench_readout_cycles,4096
plumbago_four_lane,bench_sustained_updates_per_kcycle,2000
plumbago_four_lane,bench_workload_dropped_peaks,0
plumbago_four_lane,bench_workload_end_ns,50950
plumbago_four_lane,bench_workload_start_ns,16772
plumbago_four_lane,cell_area_um2,858970
plumbago_four_lane,core_area_um2,3.80969e+06
plumbago_four_lane,die_area_um2,3.99615e+06
plumbago_four_lane,excepted_endpoints,5478
plumbago_four_lane,exceptions,14
plumbago_four_lane,hold_slack_ns,0.113468
plumbago_four_lane,max_delays_ns,48.333
plumbago_four_lane,outline_aspect,2.17005
plumbago_four_lane,period_ns,8.333
plumbago_four_lane,power_mw,51.0535
plumbago_four_lane,setup_slack_ns,0.860199
plumbago_four_lane,synth_cells,46407
plumbago_four_lane,timed_endpoints,29601
plumbago_four_lane,update_rate_margin,0
plumbago_four_lane,wire_length_um,3.68476e+06
