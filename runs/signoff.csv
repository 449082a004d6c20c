name,figure,value
daruma_ris,bench_cycles,19583
daruma_ris,bench_latency_cycles,524
daruma_ris,bench_stream_end_ns,244245
daruma_ris,bench_stream_start_ns,105219
daruma_ris,bench_throughput_mchip_s,80
daruma_ris,cell_area_um2,720477
daruma_ris,core_area_um2,5.67181e+06
daruma_ris,die_area_um2,5.78e+06
daruma_ris,excepted_endpoints,1928
daruma_ris,exceptions,13
daruma_ris,hold_slack_ns,0.135895
daruma_ris,max_delays_ns,12.5
daruma_ris,period_ns,12.5
daruma_ris,power_mw,118.201
daruma_ris,setup_slack_ns,0.876879
daruma_ris,synth_cells,43917
daruma_ris,timed_endpoints,47543
daruma_ris,wire_length_um,3.32051e+06
daruma_ris_eco,bench_cycles,19583
daruma_ris_eco,bench_latency_cycles,524
daruma_ris_eco,bench_stream_end_ns,244245
daruma_ris_eco,bench_stream_start_ns,105219
daruma_ris_eco,bench_throughput_mchip_s,80
daruma_ris_eco,cell_area_um2,677986
daruma_ris_eco,core_area_um2,5.67181e+06
daruma_ris_eco,die_area_um2,5.78e+06
daruma_ris_eco,excepted_endpoints,1928
daruma_ris_eco,exceptions,13
daruma_ris_eco,hold_slack_ns,0.143532
daruma_ris_eco,max_delays_ns,12.5
daruma_ris_eco,period_ns,12.5
daruma_ris_eco,power_mw,134.728
daruma_ris_eco,setup_slack_ns,0.352408
daruma_ris_eco,synth_cells,40074
daruma_ris_eco,timed_endpoints,47283
daruma_ris_eco,wire_length_um,3.0572e+06
