name,figure,value
aoa_part,bench_report_cycles,33978
aoa_part,bench_reported_packets,120
aoa_part,cell_area_um2,745239
aoa_part,core_area_um2,1.7296e+06
aoa_part,die_area_um2,1.75006e+06
aoa_part,excepted_endpoints,0
aoa_part,exceptions,4
aoa_part,hold_slack_ns,0.059512
aoa_part,period_ns,7.8125
aoa_part,power_mw,55.8563
aoa_part,setup_slack_ns,0.107401
aoa_part,synth_cells,35483
aoa_part,timed_endpoints,28296
aoa_part,wire_length_um,1.9708e+06
aoa_top,bench_report_cycles,33978
aoa_top,bench_reported_packets,120
aoa_top,cell_area_um2,1.45352e+06
aoa_top,core_area_um2,9.99094e+06
aoa_top,die_area_um2,1.02474e+07
aoa_top,excepted_endpoints,1188
aoa_top,exceptions,24
aoa_top,hold_slack_ns,0.052885
aoa_top,max_delays_ns,99.0625
aoa_top,period_ns,7.8125
aoa_top,power_mw,269.226
aoa_top,setup_slack_ns,0.006994
aoa_top,synth_cells,87397
aoa_top,timed_endpoints,42052
aoa_top,wire_length_um,6.17287e+06
