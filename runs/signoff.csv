name,figure,value
aoa_part,cell_area_um2,765470
aoa_part,core_area_um2,1.70886e+06
aoa_part,die_area_um2,1.72917e+06
aoa_part,excepted_endpoints,0
aoa_part,exceptions,4
aoa_part,hold_slack_ns,0.058047
aoa_part,period_ns,7.8125
aoa_part,power_mw,46.3079
aoa_part,setup_slack_ns,0.602574
aoa_part,synth_cells,33506
aoa_part,timed_endpoints,28722
aoa_part,wire_length_um,2.20269e+06
aoa_top,bench_report_cycles,34101
aoa_top,bench_reported_packets,120
aoa_top,cell_area_um2,1.50489e+06
aoa_top,core_area_um2,9.8216e+06
aoa_top,die_area_um2,1.00766e+07
aoa_top,excepted_endpoints,1264
aoa_top,exceptions,27
aoa_top,hold_slack_ns,0.098206
aoa_top,max_delays_ns,115.562
aoa_top,period_ns,7.8125
aoa_top,power_mw,226.265
aoa_top,setup_slack_ns,0.517399
aoa_top,synth_cells,81716
aoa_top,timed_endpoints,42299
aoa_top,wire_length_um,6.16493e+06
aoa_top_eco,bench_report_cycles,34101
aoa_top_eco,bench_reported_packets,120
aoa_top_eco,cell_area_um2,1.53083e+06
aoa_top_eco,core_area_um2,9.99094e+06
aoa_top_eco,die_area_um2,1.02474e+07
aoa_top_eco,excepted_endpoints,1431
aoa_top_eco,exceptions,27
aoa_top_eco,hold_slack_ns,0.054867
aoa_top_eco,max_delays_ns,115.562
aoa_top_eco,period_ns,7.8125
aoa_top_eco,power_mw,299.305
aoa_top_eco,setup_slack_ns,0.612202
aoa_top_eco,synth_cells,87337
aoa_top_eco,timed_endpoints,42297
aoa_top_eco,wire_length_um,6.02684e+06
