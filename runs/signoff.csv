name,figure,value
murex_dma,bench_event_latency_cycles,6
murex_dma,bench_set_writeback_cycles,3
murex_dma,bench_submit_interval_cycles,2
murex_dma,bench_tc_beats_per_cycle,1
murex_dma,cell_area_um2,11347.6
murex_dma,core_area_um2,22050.8
murex_dma,die_area_um2,22874.3
murex_dma,excepted_endpoints,352
murex_dma,exceptions,14
murex_dma,hold_slack_ns,0.003939
murex_dma,max_delays_ns,16.25
murex_dma,period_ns,1.25
murex_dma,power_mw,59.5473
murex_dma,setup_slack_ns,0.042261
murex_dma,synth_cells,59549
murex_dma,timed_endpoints,65910
murex_dma,wire_length_um,464193
