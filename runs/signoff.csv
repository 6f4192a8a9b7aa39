name,figure,value
cangas_cm,bench_byte_cycles,81
cangas_cm,cell_area_um2,6644.86
cangas_cm,core_area_um2,55684.5
cangas_cm,die_area_um2,58605.2
cangas_cm,excepted_endpoints,12
cangas_cm,exceptions,9
cangas_cm,hold_slack_ns,0.007206
cangas_cm,max_delays_ns,1
cangas_cm,period_ns,1.25
cangas_cm,power_mw,32.9591
cangas_cm,setup_slack_ns,0.080414
cangas_cm,synth_cells,42094
cangas_cm,timed_endpoints,28665
cangas_cm,wire_length_um,396402
cangas_cm_eco1,bench_byte_cycles,81
cangas_cm_eco1,cell_area_um2,6666.89
cangas_cm_eco1,core_area_um2,55684.5
cangas_cm_eco1,die_area_um2,58605.2
cangas_cm_eco1,excepted_endpoints,12
cangas_cm_eco1,exceptions,9
cangas_cm_eco1,hold_slack_ns,0.005439
cangas_cm_eco1,max_delays_ns,1
cangas_cm_eco1,period_ns,1.25
cangas_cm_eco1,power_mw,32.9818
cangas_cm_eco1,setup_slack_ns,0.080414
cangas_cm_eco1,synth_cells,42368
cangas_cm_eco1,timed_endpoints,28745
cangas_cm_eco1,wire_length_um,398448
