name,figure,value
pucch_rx,bench_occasion_interval_cycles,15974
pucch_rx,bench_occasion_latency_cycles,18410
pucch_rx,bench_return_latency_cycles,11
pucch_rx,cell_area_um2,17368.7
pucch_rx,core_area_um2,61033.2
pucch_rx,die_area_um2,62551.8
pucch_rx,excepted_endpoints,180
pucch_rx,exceptions,10
pucch_rx,hold_slack_ns,0.0126
pucch_rx,max_delays_ns,1
pucch_rx,period_ns,1.01725
pucch_rx,power_mw,89.8663
pucch_rx,setup_slack_ns,0.044928
pucch_rx,synth_cells,108707
pucch_rx,timed_endpoints,78602
pucch_rx,wire_length_um,852483
