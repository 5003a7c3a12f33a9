name,figure,value
carmanah_mas,bench_cmd_latency_cycles,17
carmanah_mas,bench_throughput_pct,87.8
carmanah_mas,cell_area_um2,6758.25
carmanah_mas,core_area_um2,24520.1
carmanah_mas,die_area_um2,25220.5
carmanah_mas,excepted_endpoints,272
carmanah_mas,exceptions,21
carmanah_mas,hold_slack_ns,0.011869
carmanah_mas,max_delays_ns,0.888
carmanah_mas,period_ns,0.8888
carmanah_mas,power_mw,65.5351
carmanah_mas,setup_slack_ns,0.032994
carmanah_mas,synth_cells,33690
carmanah_mas,timed_endpoints,48198
carmanah_mas,wire_length_um,270438
carmanah_mas_1250,bench_cmd_latency_cycles,17
carmanah_mas_1250,bench_throughput_pct,87.8
carmanah_mas_1250,cell_area_um2,6796.85
carmanah_mas_1250,core_area_um2,24520.1
carmanah_mas_1250,die_area_um2,25220.5
carmanah_mas_1250,excepted_endpoints,272
carmanah_mas_1250,exceptions,21
carmanah_mas_1250,hold_slack_ns,0.01161
carmanah_mas_1250,max_delays_ns,0.8
carmanah_mas_1250,period_ns,0.8
carmanah_mas_1250,power_mw,72.9682
carmanah_mas_1250,setup_slack_ns,0.026939
carmanah_mas_1250,synth_cells,34331
carmanah_mas_1250,timed_endpoints,48301
carmanah_mas_1250,wire_length_um,288273
carmanah_mas_clip,bench_cmd_latency_cycles,17
carmanah_mas_clip,bench_throughput_pct,87.8
carmanah_mas_clip,cell_area_um2,6777.22
carmanah_mas_clip,core_area_um2,24520.1
carmanah_mas_clip,die_area_um2,25220.5
carmanah_mas_clip,excepted_endpoints,272
carmanah_mas_clip,exceptions,21
carmanah_mas_clip,hold_slack_ns,0.011869
carmanah_mas_clip,max_delays_ns,0.888
carmanah_mas_clip,period_ns,0.8888
carmanah_mas_clip,power_mw,65.5551
carmanah_mas_clip,setup_slack_ns,0.032993
carmanah_mas_clip,synth_cells,34009
carmanah_mas_clip,timed_endpoints,48301
carmanah_mas_clip,wire_length_um,273025
carmanah_mas_lp,bench_cmd_latency_cycles,17
carmanah_mas_lp,bench_throughput_pct,87.8
carmanah_mas_lp,cell_area_um2,6497.13
carmanah_mas_lp,core_area_um2,24520.1
carmanah_mas_lp,die_area_um2,25220.5
carmanah_mas_lp,excepted_endpoints,272
carmanah_mas_lp,exceptions,21
carmanah_mas_lp,hold_slack_ns,0.004722
carmanah_mas_lp,max_delays_ns,0.888
carmanah_mas_lp,period_ns,0.8888
carmanah_mas_lp,power_mw,64.302
carmanah_mas_lp,setup_slack_ns,0.037829
carmanah_mas_lp,synth_cells,33549
carmanah_mas_lp,timed_endpoints,48205
carmanah_mas_lp,wire_length_um,283274
carmanah_mas_metal,bench_cmd_latency_cycles,17
carmanah_mas_metal,bench_throughput_pct,87.8
carmanah_mas_metal,cell_area_um2,6497.13
carmanah_mas_metal,core_area_um2,24520.1
carmanah_mas_metal,die_area_um2,25220.5
carmanah_mas_metal,excepted_endpoints,272
carmanah_mas_metal,exceptions,21
carmanah_mas_metal,hold_slack_ns,0.004555
carmanah_mas_metal,max_delays_ns,0.888
carmanah_mas_metal,period_ns,0.8888
carmanah_mas_metal,power_mw,64.3022
carmanah_mas_metal,setup_slack_ns,0.037971
carmanah_mas_metal,synth_cells,33531
carmanah_mas_metal,timed_endpoints,48210
carmanah_mas_metal,wire_length_um,283349
