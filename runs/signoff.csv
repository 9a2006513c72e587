name,figure,value
mnd_ink,bench_power_from_ns,3353
mnd_ink,bench_power_to_ns,4376
mnd_ink,cell_area_um2,8613.78
mnd_ink,core_area_um2,24497.1
mnd_ink,die_area_um2,24841.3
mnd_ink,excepted_endpoints,0
mnd_ink,exceptions,2
mnd_ink,hold_slack_ns,0.004654
mnd_ink,period_ns,1
mnd_ink,power_mw,46.5401
mnd_ink,setup_slack_ns,0.01056
mnd_ink,synth_cells,58237
mnd_ink,timed_endpoints,28802
mnd_ink,wire_length_um,434190
mnd_top,bench_black_from_ns,232377
mnd_top,bench_black_to_ns,237677
mnd_top,bench_idle_from_ns,670
mnd_top,bench_idle_to_ns,6670
mnd_top,bench_line_cycles,1024
mnd_top,bench_power_from_ns,229162
mnd_top,bench_power_to_ns,230185
mnd_top,bench_status_latency,14
mnd_top,cell_area_um2,3578.33
mnd_top,core_area_um2,116354
mnd_top,die_area_um2,116806
mnd_top,excepted_endpoints,1726
mnd_top,exceptions,10
mnd_top,hold_slack_ns,0.004976
mnd_top,max_delays_ns,1
mnd_top,period_ns,1
mnd_top,power_mw,204.568
mnd_top,setup_slack_ns,0.014953
mnd_top,synth_cells,21234
mnd_top,timed_endpoints,20180
mnd_top,wire_length_um,316497
