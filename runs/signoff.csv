name,figure,value
corr_channel,bench_cycles_per_sample,4
corr_channel,bench_drain_cycles,207
corr_channel,bench_dump_cycles,197
corr_channel,cell_area_um2,736006
corr_channel,core_area_um2,1.634e+06
corr_channel,die_area_um2,1.65719e+06
corr_channel,excepted_endpoints,0
corr_channel,exceptions,4
corr_channel,hold_slack_ns,0.031144
corr_channel,period_ns,7.1428
corr_channel,power_mw,63.9597
corr_channel,setup_slack_ns,0.191917
corr_channel,synth_cells,25828
corr_channel,timed_endpoints,27464
corr_channel,wire_length_um,2.2302e+06
corr_top,bench_cycles_per_sample,4
corr_top,bench_loop_latency_cycles,1976
corr_top,cell_area_um2,766934
corr_top,core_area_um2,8.83562e+06
corr_top,die_area_um2,9.11346e+06
corr_top,die_aspect,1.99803
corr_top,excepted_endpoints,216
corr_top,exceptions,15
corr_top,hold_slack_ns,0.053161
corr_top,max_delays_ns,7
corr_top,period_ns,7.1428
corr_top,power_mw,288.438
corr_top,setup_slack_ns,0.315865
corr_top,synth_cells,43453
corr_top,timed_endpoints,26767
corr_top,wire_length_um,4.49973e+06
