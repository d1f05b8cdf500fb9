name,figure,value
pucch_rx,bench_occasion_interval_cycles,15974
pucch_rx,bench_occasion_latency_cycles,18410
pucch_rx,bench_return_latency_cycles,11
pucch_rx,cell_area_um2,16145.5
pucch_rx,core_area_um2,61033.2
pucch_rx,die_area_um2,62551.8
pucch_rx,excepted_endpoints,180
pucch_rx,exceptions,10
pucch_rx,hold_slack_ns,0.010939
pucch_rx,max_delays_ns,1
pucch_rx,period_ns,1.01725
pucch_rx,power_mw,50.3578
pucch_rx,register_clock_power_mw,9.90004
pucch_rx,setup_slack_ns,0.043594
pucch_rx,synth_cells,93177
pucch_rx,timed_endpoints,79372
pucch_rx,wire_length_um,793880
