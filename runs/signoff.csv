name,figure,value
isar_demod-base,bench_throughput_mbps,18.0015
isar_demod-base,cell_area_um2,936219
isar_demod-base,core_area_um2,4.709e+06
isar_demod-base,die_area_um2,4.82242e+06
isar_demod-base,excepted_endpoints,6306
isar_demod-base,exceptions,12
isar_demod-base,hold_slack_ns,0.048386
isar_demod-base,max_delays_ns,68.569
isar_demod-base,period_ns,9.523
isar_demod-base,power_mw,159.568
isar_demod-base,setup_slack_ns,0.383331
isar_demod-base,synth_cells,72144
isar_demod-base,timed_endpoints,75883
isar_demod-base,wire_length_um,3.70538e+06
isar_demod-eco,bench_throughput_mbps,18.0015
isar_demod-eco,cell_area_um2,938171
isar_demod-eco,core_area_um2,4.709e+06
isar_demod-eco,die_area_um2,4.82242e+06
isar_demod-eco,excepted_endpoints,6316
isar_demod-eco,exceptions,12
isar_demod-eco,hold_slack_ns,0.047575
isar_demod-eco,max_delays_ns,68.569
isar_demod-eco,period_ns,9.523
isar_demod-eco,power_mw,159.625
isar_demod-eco,setup_slack_ns,0.164066
isar_demod-eco,synth_cells,72159
isar_demod-eco,timed_endpoints,75907
isar_demod-eco,wire_length_um,3.73642e+06
