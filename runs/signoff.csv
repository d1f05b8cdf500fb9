name,figure,value
pucch_rx,bench_occasion_interval_cycles,15960
pucch_rx,bench_occasion_latency_cycles,18346
pucch_rx,bench_return_latency_cycles,11
pucch_rx,cell_area_um2,17488.5
pucch_rx,core_area_um2,61033.2
pucch_rx,die_area_um2,62551.8
pucch_rx,excepted_endpoints,184
pucch_rx,exceptions,10
pucch_rx,hold_slack_ns,0.007883
pucch_rx,max_delays_ns,1
pucch_rx,period_ns,1.01725
pucch_rx,power_mw,89.1861
pucch_rx,setup_slack_ns,0.028552
pucch_rx,synth_cells,108727
pucch_rx,timed_endpoints,78670
pucch_rx,wire_length_um,900768
