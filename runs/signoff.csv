name,figure,value
aoa_part,cell_area_um2,750175
aoa_part,core_area_um2,1.7296e+06
aoa_part,die_area_um2,1.75006e+06
aoa_part,excepted_endpoints,0
aoa_part,exceptions,4
aoa_part,hold_slack_ns,0.09208
aoa_part,period_ns,7.8125
aoa_part,power_mw,59.5022
aoa_part,setup_slack_ns,0.65521
aoa_part,synth_cells,35293
aoa_part,timed_endpoints,28296
aoa_part,wire_length_um,1.97357e+06
aoa_top,bench_report_cycles,34101
aoa_top,bench_reported_packets,120
aoa_top,cell_area_um2,1.46294e+06
aoa_top,core_area_um2,9.99094e+06
aoa_top,die_area_um2,1.02474e+07
aoa_top,excepted_endpoints,1188
aoa_top,exceptions,24
aoa_top,hold_slack_ns,0.025553
aoa_top,max_delays_ns,99.0625
aoa_top,period_ns,7.8125
aoa_top,power_mw,296.983
aoa_top,setup_slack_ns,0.1462
aoa_top,synth_cells,87436
aoa_top,timed_endpoints,42167
aoa_top,wire_length_um,6.05103e+06
