name,figure,value
cbc_bank,bench_fill_bytes_per_cycle,31.787
cbc_bank,bench_read_latency_max_cycles,8
cbc_bank,bench_read_latency_min_cycles,8
cbc_bank,bench_reads_per_cycle,8
cbc_bank,cell_area_um2,2916.26
cbc_bank,core_area_um2,9712.1
cbc_bank,die_area_um2,10142.5
cbc_bank,excepted_endpoints,0
cbc_bank,exceptions,2
cbc_bank,hold_slack_ns,0.008393
cbc_bank,period_ns,1
cbc_bank,power_mw,12.5555
cbc_bank,setup_slack_ns,0.226036
cbc_bank,synth_cells,11306
cbc_bank,timed_endpoints,18484
cbc_bank,wire_length_um,123703
cbc_bank-base,bench_fill_bytes_per_cycle,31.787
cbc_bank-base,bench_read_latency_max_cycles,8
cbc_bank-base,bench_read_latency_min_cycles,8
cbc_bank-base,bench_reads_per_cycle,8
cbc_bank-base,cell_area_um2,2864.66
cbc_bank-base,core_area_um2,9712.1
cbc_bank-base,die_area_um2,10142.5
cbc_bank-base,excepted_endpoints,0
cbc_bank-base,exceptions,2
cbc_bank-base,hold_slack_ns,0.009658
cbc_bank-base,period_ns,1
cbc_bank-base,power_mw,16.1272
cbc_bank-base,setup_slack_ns,0.160895
cbc_bank-base,synth_cells,11202
cbc_bank-base,timed_endpoints,18440
cbc_bank-base,wire_length_um,118732
cbc_bank_1100,bench_fill_bytes_per_cycle,31.787
cbc_bank_1100,bench_read_latency_max_cycles,8
cbc_bank_1100,bench_read_latency_min_cycles,8
cbc_bank_1100,bench_reads_per_cycle,8
cbc_bank_1100,cell_area_um2,2916.26
cbc_bank_1100,core_area_um2,9712.1
cbc_bank_1100,die_area_um2,10142.5
cbc_bank_1100,excepted_endpoints,0
cbc_bank_1100,exceptions,2
cbc_bank_1100,hold_slack_ns,0.008393
cbc_bank_1100,period_ns,0.909
cbc_bank_1100,power_mw,13.7778
cbc_bank_1100,setup_slack_ns,0.135036
cbc_bank_1100,synth_cells,11306
cbc_bank_1100,timed_endpoints,18484
cbc_bank_1100,wire_length_um,123703
cbc_bank_1100-base,bench_fill_bytes_per_cycle,31.787
cbc_bank_1100-base,bench_read_latency_max_cycles,8
cbc_bank_1100-base,bench_read_latency_min_cycles,8
cbc_bank_1100-base,bench_reads_per_cycle,8
cbc_bank_1100-base,cell_area_um2,2864.66
cbc_bank_1100-base,core_area_um2,9712.1
cbc_bank_1100-base,die_area_um2,10142.5
cbc_bank_1100-base,excepted_endpoints,0
cbc_bank_1100-base,exceptions,2
cbc_bank_1100-base,hold_slack_ns,0.009658
cbc_bank_1100-base,period_ns,0.909
cbc_bank_1100-base,power_mw,17.7027
cbc_bank_1100-base,setup_slack_ns,0.069895
cbc_bank_1100-base,synth_cells,11202
cbc_bank_1100-base,timed_endpoints,18440
cbc_bank_1100-base,wire_length_um,118732
cbc_bank_1200,bench_fill_bytes_per_cycle,31.787
cbc_bank_1200,bench_read_latency_max_cycles,8
cbc_bank_1200,bench_read_latency_min_cycles,8
cbc_bank_1200,bench_reads_per_cycle,8
cbc_bank_1200,cell_area_um2,2916.26
cbc_bank_1200,core_area_um2,9712.1
cbc_bank_1200,die_area_um2,10142.5
cbc_bank_1200,excepted_endpoints,0
cbc_bank_1200,exceptions,2
cbc_bank_1200,hold_slack_ns,0.008393
cbc_bank_1200,period_ns,0.833
cbc_bank_1200,power_mw,15.0266
cbc_bank_1200,setup_slack_ns,0.059036
cbc_bank_1200,synth_cells,11306
cbc_bank_1200,timed_endpoints,18484
cbc_bank_1200,wire_length_um,123703
henna_cbc,bench_fill_bytes_per_cycle,31.787
henna_cbc,bench_read_latency_max_cycles,8
henna_cbc,bench_read_latency_min_cycles,8
henna_cbc,bench_reads_per_cycle,8
henna_cbc,cell_area_um2,8817.66
henna_cbc,core_area_um2,38996.4
henna_cbc,die_area_um2,128334
henna_cbc,excepted_endpoints,0
henna_cbc,exceptions,2
henna_cbc,hold_slack_ns,0.001356
henna_cbc,period_ns,1
henna_cbc,power_mw,126.888
henna_cbc,read_latency_spread_cycles,0
henna_cbc,setup_slack_ns,0.118237
henna_cbc,synth_cells,31168
henna_cbc,timed_endpoints,55968
henna_cbc,wire_length_um,1.11442e+06
henna_cbc-eco1,bench_fill_bytes_per_cycle,31.787
henna_cbc-eco1,bench_read_latency_max_cycles,8
henna_cbc-eco1,bench_read_latency_min_cycles,8
henna_cbc-eco1,bench_reads_per_cycle,8
henna_cbc-eco1,cell_area_um2,10028.8
henna_cbc-eco1,core_area_um2,38996.4
henna_cbc-eco1,die_area_um2,128334
henna_cbc-eco1,excepted_endpoints,0
henna_cbc-eco1,exceptions,2
henna_cbc-eco1,hold_slack_ns,0.009086
henna_cbc-eco1,period_ns,1
henna_cbc-eco1,power_mw,155.694
henna_cbc-eco1,read_latency_spread_cycles,0
henna_cbc-eco1,setup_slack_ns,0.049146
henna_cbc-eco1,synth_cells,30519
henna_cbc-eco1,timed_endpoints,55784
henna_cbc-eco1,wire_length_um,1.10899e+06
henna_cbc-eco2,bench_fill_bytes_per_cycle,31.787
henna_cbc-eco2,bench_read_latency_max_cycles,8
henna_cbc-eco2,bench_read_latency_min_cycles,8
henna_cbc-eco2,bench_reads_per_cycle,8
henna_cbc-eco2,cell_area_um2,10367.8
henna_cbc-eco2,core_area_um2,38996.4
henna_cbc-eco2,die_area_um2,128334
henna_cbc-eco2,excepted_endpoints,0
henna_cbc-eco2,exceptions,2
henna_cbc-eco2,hold_slack_ns,0.009548
henna_cbc-eco2,period_ns,1
henna_cbc-eco2,power_mw,172.277
henna_cbc-eco2,read_latency_spread_cycles,0
henna_cbc-eco2,setup_slack_ns,0.118593
henna_cbc-eco2,synth_cells,30994
henna_cbc-eco2,timed_endpoints,55968
henna_cbc-eco2,wire_length_um,1.13973e+06
henna_cbc_1100,bench_fill_bytes_per_cycle,31.787
henna_cbc_1100,bench_read_latency_max_cycles,8
henna_cbc_1100,bench_read_latency_min_cycles,8
henna_cbc_1100,bench_reads_per_cycle,8
henna_cbc_1100,cell_area_um2,8817.66
henna_cbc_1100,core_area_um2,38996.4
henna_cbc_1100,die_area_um2,128334
henna_cbc_1100,excepted_endpoints,0
henna_cbc_1100,exceptions,2
henna_cbc_1100,hold_slack_ns,0.001356
henna_cbc_1100,period_ns,0.909
henna_cbc_1100,power_mw,139.27
henna_cbc_1100,read_latency_spread_cycles,0
henna_cbc_1100,setup_slack_ns,0.072737
henna_cbc_1100,synth_cells,31168
henna_cbc_1100,timed_endpoints,55968
henna_cbc_1100,wire_length_um,1.11442e+06
henna_cbc_1100-base,bench_fill_bytes_per_cycle,31.787
henna_cbc_1100-base,bench_read_latency_max_cycles,8
henna_cbc_1100-base,bench_read_latency_min_cycles,8
henna_cbc_1100-base,bench_reads_per_cycle,8
henna_cbc_1100-base,cell_area_um2,10367.8
henna_cbc_1100-base,core_area_um2,38996.4
henna_cbc_1100-base,die_area_um2,128334
henna_cbc_1100-base,excepted_endpoints,0
henna_cbc_1100-base,exceptions,2
henna_cbc_1100-base,hold_slack_ns,0.009546
henna_cbc_1100-base,period_ns,0.909
henna_cbc_1100-base,power_mw,175.273
henna_cbc_1100-base,read_latency_spread_cycles,0
henna_cbc_1100-base,setup_slack_ns,0.029575
henna_cbc_1100-base,synth_cells,30584
henna_cbc_1100-base,timed_endpoints,55968
henna_cbc_1100-base,wire_length_um,1.13921e+06
henna_cbc_1100-eco2,bench_fill_bytes_per_cycle,31.787
henna_cbc_1100-eco2,bench_read_latency_max_cycles,8
henna_cbc_1100-eco2,bench_read_latency_min_cycles,8
henna_cbc_1100-eco2,bench_reads_per_cycle,8
henna_cbc_1100-eco2,cell_area_um2,10367.8
henna_cbc_1100-eco2,core_area_um2,38996.4
henna_cbc_1100-eco2,die_area_um2,128334
henna_cbc_1100-eco2,excepted_endpoints,0
henna_cbc_1100-eco2,exceptions,2
henna_cbc_1100-eco2,hold_slack_ns,0.009548
henna_cbc_1100-eco2,period_ns,0.909
henna_cbc_1100-eco2,power_mw,175.284
henna_cbc_1100-eco2,read_latency_spread_cycles,0
henna_cbc_1100-eco2,setup_slack_ns,0.028354
henna_cbc_1100-eco2,synth_cells,30994
henna_cbc_1100-eco2,timed_endpoints,55968
henna_cbc_1100-eco2,wire_length_um,1.13973e+06
henna_cbc_1200,bench_fill_bytes_per_cycle,31.787
henna_cbc_1200,bench_read_latency_max_cycles,8
henna_cbc_1200,bench_read_latency_min_cycles,8
henna_cbc_1200,bench_reads_per_cycle,8
henna_cbc_1200,cell_area_um2,8817.66
henna_cbc_1200,core_area_um2,38996.4
henna_cbc_1200,die_area_um2,128334
henna_cbc_1200,excepted_endpoints,0
henna_cbc_1200,exceptions,2
henna_cbc_1200,hold_slack_ns,0.001356
henna_cbc_1200,period_ns,0.833
henna_cbc_1200,power_mw,151.896
henna_cbc_1200,read_latency_spread_cycles,0
henna_cbc_1200,setup_slack_ns,0.015158
henna_cbc_1200,synth_cells,31168
henna_cbc_1200,timed_endpoints,55968
henna_cbc_1200,wire_length_um,1.11442e+06
