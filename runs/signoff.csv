name,figure,value
daruma_ris,bench_cycles,19599
daruma_ris,bench_latency_cycles,524
daruma_ris,bench_stream_end_ns,244460
daruma_ris,bench_stream_start_ns,105081
daruma_ris,bench_throughput_mchip_s,80
daruma_ris,cell_area_um2,715135
daruma_ris,core_area_um2,5.67181e+06
daruma_ris,die_area_um2,5.78e+06
daruma_ris,hold_slack_ns,0.139369
daruma_ris,period_ns,12.5
daruma_ris,setup_slack_ns,-1.09179
daruma_ris,synth_cells,40519
