name,figure,value
xbar_bank,bench_cycles,5515
xbar_bank,bench_tile_gbps,531.2
xbar_bank,bench_write_latency_cycles,8
xbar_bank,bench_write_latency_spread,0
xbar_bank,cell_area_um2,1995.74
xbar_bank,core_area_um2,6508.51
xbar_bank,die_area_um2,6686.97
xbar_bank,excepted_endpoints,0
xbar_bank,exceptions,4
xbar_bank,hold_slack_ns,0.000402
xbar_bank,period_ns,0.9638
xbar_bank,power_mw,30.6299
xbar_bank,setup_slack_ns,0.001107
xbar_bank,synth_cells,10479
xbar_bank,timed_endpoints,10488
xbar_bank,wire_length_um,106097
xbar_tile,bench_cycles,5515
xbar_tile,bench_tile_gbps,531.2
xbar_tile,bench_write_latency_cycles,8
xbar_tile,bench_write_latency_spread,0
xbar_tile,cell_area_um2,6132.46
xbar_tile,core_area_um2,133455
xbar_tile,die_area_um2,134249
xbar_tile,excepted_endpoints,2813
xbar_tile,exceptions,9
xbar_tile,hold_slack_ns,0.002823
xbar_tile,max_delays_ns,0.9638
xbar_tile,period_ns,0.9638
xbar_tile,power_mw,317.871
xbar_tile,setup_slack_ns,0.007883
xbar_tile,synth_cells,32979
xbar_tile,timed_endpoints,34912
xbar_tile,wire_length_um,549548
