name,figure,value
samoa_roi,bench_event_cycles,2067
samoa_roi,bench_read_latency_cycles,7
samoa_roi,cell_area_um2,939251
samoa_roi,core_area_um2,5.20191e+06
samoa_roi,die_area_um2,5.24746e+06
samoa_roi,excepted_endpoints,4968
samoa_roi,exceptions,14
samoa_roi,hold_slack_ns,0.027943
samoa_roi,max_delays_ns,146.549
samoa_roi,period_ns,8.8496
samoa_roi,power_mw,39.0753
samoa_roi,setup_slack_ns,0.29643
samoa_roi,synth_cells,35878
samoa_roi,timed_endpoints,39648
samoa_roi,wire_length_um,4.79681e+06
samoa_roi_11,bench_event_cycles,2067
samoa_roi_11,bench_read_latency_cycles,7
samoa_roi_11,cell_area_um2,940287
samoa_roi_11,core_area_um2,5.20191e+06
samoa_roi_11,die_area_um2,5.24746e+06
samoa_roi_11,excepted_endpoints,4602
samoa_roi_11,exceptions,14
samoa_roi_11,hold_slack_ns,0.047288
samoa_roi_11,max_delays_ns,146.549
samoa_roi_11,period_ns,8.8496
samoa_roi_11,power_mw,70.7735
samoa_roi_11,setup_slack_ns,0.122677
samoa_roi_11,synth_cells,44167
samoa_roi_11,timed_endpoints,38274
samoa_roi_11,touched_fraction,0.0682249
samoa_roi_11,wire_length_um,5.21353e+06
samoa_roi_eco,bench_event_cycles,2067
samoa_roi_eco,bench_read_latency_cycles,7
samoa_roi_eco,cell_area_um2,939337
samoa_roi_eco,core_area_um2,5.20191e+06
samoa_roi_eco,die_area_um2,5.24746e+06
samoa_roi_eco,excepted_endpoints,4968
samoa_roi_eco,exceptions,14
samoa_roi_eco,hold_slack_ns,0.0303
samoa_roi_eco,max_delays_ns,145.532
samoa_roi_eco,period_ns,8.5106
samoa_roi_eco,power_mw,39.7794
samoa_roi_eco,setup_slack_ns,0.104466
samoa_roi_eco,synth_cells,35878
samoa_roi_eco,timed_endpoints,39648
samoa_roi_eco,touched_fraction,0.000240486
samoa_roi_eco,wire_length_um,4.79684e+06
samoa_roi_eco_11,bench_event_cycles,2067
samoa_roi_eco_11,bench_read_latency_cycles,7
samoa_roi_eco_11,cell_area_um2,940463
samoa_roi_eco_11,core_area_um2,5.20191e+06
samoa_roi_eco_11,die_area_um2,5.24746e+06
samoa_roi_eco_11,excepted_endpoints,4602
samoa_roi_eco_11,exceptions,14
samoa_roi_eco_11,hold_slack_ns,0.042548
samoa_roi_eco_11,max_delays_ns,145.532
samoa_roi_eco_11,period_ns,8.5106
samoa_roi_eco_11,power_mw,72.6699
samoa_roi_eco_11,setup_slack_ns,0.119832
samoa_roi_eco_11,synth_cells,44167
samoa_roi_eco_11,timed_endpoints,38274
samoa_roi_eco_11,touched_fraction,0.0683162
samoa_roi_eco_11,wire_length_um,5.21664e+06
