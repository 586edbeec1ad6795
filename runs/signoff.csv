name,figure,value
tiadc_cal,bench_bus_latency_cycles,2
tiadc_cal,bench_cycles,40394
tiadc_cal,bench_cycles_per_block,768
tiadc_cal,bench_samples_per_cycle,4
tiadc_cal,cell_area_um2,688788
tiadc_cal,core_area_um2,2.15342e+06
tiadc_cal,die_area_um2,2.28508e+06
tiadc_cal,excepted_endpoints,608
tiadc_cal,exceptions,15
tiadc_cal,hold_slack_ns,0.093471
tiadc_cal,max_delays_ns,7.5
tiadc_cal,period_ns,7.5
tiadc_cal,power_mw,68.6966
tiadc_cal,setup_slack_ns,1.00445
tiadc_cal,synth_cells,34121
tiadc_cal,timed_endpoints,26763
tiadc_cal,wire_length_um,2.31414e+06
tiadc_cal-eco,bench_bus_latency_cycles,2
tiadc_cal-eco,bench_cycles,40394
tiadc_cal-eco,bench_cycles_per_block,768
tiadc_cal-eco,bench_samples_per_cycle,4
tiadc_cal-eco,cell_area_um2,688792
tiadc_cal-eco,core_area_um2,2.15342e+06
tiadc_cal-eco,die_area_um2,2.28508e+06
tiadc_cal-eco,excepted_endpoints,608
tiadc_cal-eco,exceptions,15
tiadc_cal-eco,hold_slack_ns,0.093471
tiadc_cal-eco,max_delays_ns,7.5
tiadc_cal-eco,period_ns,7.5
tiadc_cal-eco,power_mw,68.6979
tiadc_cal-eco,setup_slack_ns,1.00445
tiadc_cal-eco,synth_cells,34121
tiadc_cal-eco,timed_endpoints,26763
tiadc_cal-eco,wire_length_um,2.31419e+06
tiadc_cal_640,bench_bus_latency_cycles,2
tiadc_cal_640,bench_cycles,41305
tiadc_cal_640,bench_cycles_per_block,768
tiadc_cal_640,bench_samples_per_cycle,4
tiadc_cal_640,cell_area_um2,697488
tiadc_cal_640,core_area_um2,2.15342e+06
tiadc_cal_640,die_area_um2,2.28508e+06
tiadc_cal_640,excepted_endpoints,722
tiadc_cal_640,exceptions,15
tiadc_cal_640,hold_slack_ns,0.088898
tiadc_cal_640,max_delays_ns,6.25
tiadc_cal_640,period_ns,6.25
tiadc_cal_640,power_mw,81.9565
tiadc_cal_640,setup_slack_ns,0.222491
tiadc_cal_640,synth_cells,34868
tiadc_cal_640,timed_endpoints,26758
tiadc_cal_640,wire_length_um,2.36675e+06
tiadc_cal_640_lp,bench_bus_latency_cycles,2
tiadc_cal_640_lp,bench_cycles,41305
tiadc_cal_640_lp,bench_cycles_per_block,768
tiadc_cal_640_lp,bench_samples_per_cycle,4
tiadc_cal_640_lp,cell_area_um2,681026
tiadc_cal_640_lp,core_area_um2,2.15342e+06
tiadc_cal_640_lp,die_area_um2,2.28508e+06
tiadc_cal_640_lp,excepted_endpoints,790
tiadc_cal_640_lp,exceptions,15
tiadc_cal_640_lp,hold_slack_ns,0.093202
tiadc_cal_640_lp,max_delays_ns,6.25
tiadc_cal_640_lp,period_ns,6.25
tiadc_cal_640_lp,power_mw,72.7023
tiadc_cal_640_lp,setup_slack_ns,0.288554
tiadc_cal_640_lp,synth_cells,32297
tiadc_cal_640_lp,timed_endpoints,27338
tiadc_cal_640_lp,wire_length_um,2.34655e+06
tiadc_cal_eco_align,bench_bus_latency_cycles,2
tiadc_cal_eco_align,bench_cycles,40394
tiadc_cal_eco_align,bench_cycles_per_block,768
tiadc_cal_eco_align,bench_samples_per_cycle,4
tiadc_cal_eco_align,cell_area_um2,689053
tiadc_cal_eco_align,core_area_um2,2.15342e+06
tiadc_cal_eco_align,die_area_um2,2.28508e+06
tiadc_cal_eco_align,excepted_endpoints,720
tiadc_cal_eco_align,exceptions,15
tiadc_cal_eco_align,hold_slack_ns,0.093496
tiadc_cal_eco_align,max_delays_ns,7.5
tiadc_cal_eco_align,period_ns,7.5
tiadc_cal_eco_align,power_mw,68.7369
tiadc_cal_eco_align,setup_slack_ns,0.428011
tiadc_cal_eco_align,synth_cells,34066
tiadc_cal_eco_align,timed_endpoints,26763
tiadc_cal_eco_align,wire_length_um,2.32222e+06
tiadc_cal_spares,bench_bus_latency_cycles,2
tiadc_cal_spares,bench_cycles,40394
tiadc_cal_spares,bench_cycles_per_block,768
tiadc_cal_spares,bench_samples_per_cycle,4
tiadc_cal_spares,cell_area_um2,692208
tiadc_cal_spares,core_area_um2,2.15342e+06
tiadc_cal_spares,die_area_um2,2.28508e+06
tiadc_cal_spares,excepted_endpoints,728
tiadc_cal_spares,exceptions,15
tiadc_cal_spares,hold_slack_ns,0.090703
tiadc_cal_spares,max_delays_ns,7.5
tiadc_cal_spares,period_ns,7.5
tiadc_cal_spares,power_mw,67.6184
tiadc_cal_spares,setup_slack_ns,0.972405
tiadc_cal_spares,synth_cells,33707
tiadc_cal_spares,timed_endpoints,26972
tiadc_cal_spares,wire_length_um,2.42628e+06
