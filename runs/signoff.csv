name,figure,value
isar_demod-base,bench_throughput_mbps,18.0015
isar_demod-base,cell_area_um2,932944
isar_demod-base,core_area_um2,4.709e+06
isar_demod-base,die_area_um2,4.82242e+06
isar_demod-base,excepted_endpoints,6306
isar_demod-base,exceptions,12
isar_demod-base,hold_slack_ns,0.06459
isar_demod-base,max_delays_ns,68.569
isar_demod-base,period_ns,9.523
isar_demod-base,power_mw,160.058
isar_demod-base,setup_slack_ns,0.303256
isar_demod-base,synth_cells,72638
isar_demod-base,timed_endpoints,75883
isar_demod-base,wire_length_um,3.87097e+06
isar_demod-eco,bench_throughput_mbps,18.0015
isar_demod-eco,cell_area_um2,935010
isar_demod-eco,core_area_um2,4.709e+06
isar_demod-eco,die_area_um2,4.82242e+06
isar_demod-eco,excepted_endpoints,6316
isar_demod-eco,exceptions,12
isar_demod-eco,hold_slack_ns,0.064686
isar_demod-eco,max_delays_ns,68.569
isar_demod-eco,period_ns,9.523
isar_demod-eco,power_mw,160.117
isar_demod-eco,setup_slack_ns,0.299911
isar_demod-eco,synth_cells,72614
isar_demod-eco,timed_endpoints,75907
isar_demod-eco,wire_length_um,3.90091e+06
