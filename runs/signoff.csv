name,figure,value
sora_pissodes,bench_idle_from_ns,180323
sora_pissodes,bench_idle_to_ns,389763
sora_pissodes,bench_load_from_ns,96523
sora_pissodes,bench_load_to_ns,1.09493e+07
sora_pissodes,bench_loop_latency_cycles,807
sora_pissodes,bench_sample_overruns,0
sora_pissodes,cell_area_um2,1.28446e+06
sora_pissodes,core_area_um2,3.64401e+06
sora_pissodes,die_area_um2,6.70271e+06
sora_pissodes,excepted_endpoints,24952
sora_pissodes,exceptions,24
sora_pissodes,hold_slack_ns,0.144682
sora_pissodes,max_delays_ns,8.333
sora_pissodes,multicycles,3
sora_pissodes,period_ns,8.333
sora_pissodes,power_mw,29.2659
sora_pissodes,setup_slack_ns,0.993477
sora_pissodes,synth_cells,52609
sora_pissodes,timed_endpoints,74450
sora_pissodes,wire_length_um,4.87536e+06
sora_pissodes_ch9,bench_idle_from_ns,208163
sora_pissodes_ch9,bench_idle_to_ns,417603
sora_pissodes_ch9,bench_load_from_ns,137323
sora_pissodes_ch9,bench_load_to_ns,1.09808e+07
sora_pissodes_ch9,bench_loop_latency_cycles,804
sora_pissodes_ch9,bench_sample_overruns,0
sora_pissodes_ch9,cell_area_um2,1.6205e+06
sora_pissodes_ch9,core_area_um2,4.32199e+06
sora_pissodes_ch9,die_area_um2,7.61208e+06
sora_pissodes_ch9,excepted_endpoints,32528
sora_pissodes_ch9,exceptions,24
sora_pissodes_ch9,hold_slack_ns,0.112824
sora_pissodes_ch9,max_delays_ns,8.333
sora_pissodes_ch9,multicycles,3
sora_pissodes_ch9,period_ns,8.333
sora_pissodes_ch9,power_mw,35.1156
sora_pissodes_ch9,setup_slack_ns,0.009124
sora_pissodes_ch9,synth_cells,65070
sora_pissodes_ch9,timed_endpoints,97142
sora_pissodes_ch9,wire_length_um,6.85422e+06
