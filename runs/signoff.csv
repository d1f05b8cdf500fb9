name,figure,value
pucch_rx,bench_occasion_interval_cycles,15974
pucch_rx,bench_occasion_latency_cycles,18410
pucch_rx,bench_return_latency_cycles,11
pucch_rx,cell_area_um2,16613.4
pucch_rx,core_area_um2,58051.9
pucch_rx,die_area_um2,59533.2
pucch_rx,excepted_endpoints,180
pucch_rx,exceptions,10
pucch_rx,hold_slack_ns,0.012297
pucch_rx,macro_view_power_mw,8.2441
pucch_rx,max_delays_ns,1
pucch_rx,period_ns,1.01725
pucch_rx,power_mw,48.7786
pucch_rx,power_reserve_mw,48.7786
pucch_rx,register_clock_power_mw,8.78515
pucch_rx,setup_slack_ns,0.032959
pucch_rx,synth_cells,95054
pucch_rx,timed_endpoints,80474
pucch_rx,wire_length_um,800101
