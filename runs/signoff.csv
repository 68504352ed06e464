name,figure,value
xbar_bank,bench_cycles,5515
xbar_bank,bench_tile_gbps,531.2
xbar_bank,bench_write_latency_cycles,8
xbar_bank,bench_write_latency_spread,0
xbar_bank,cell_area_um2,1956.93
xbar_bank,core_area_um2,6482.27
xbar_bank,die_area_um2,6660.44
xbar_bank,excepted_endpoints,0
xbar_bank,exceptions,4
xbar_bank,hold_slack_ns,0.006868
xbar_bank,period_ns,0.9638
xbar_bank,power_mw,30.5516
xbar_bank,setup_slack_ns,0.004528
xbar_bank,synth_cells,10443
xbar_bank,timed_endpoints,10492
xbar_bank,wire_length_um,103366
