name,figure,value
murex_dma,bench_event_latency_cycles,6
murex_dma,bench_set_writeback_cycles,3
murex_dma,bench_submit_interval_cycles,2
murex_dma,bench_tc_beats_per_cycle,1
murex_dma,cell_area_um2,11372.6
murex_dma,core_area_um2,22050.8
murex_dma,die_area_um2,22874.3
murex_dma,excepted_endpoints,352
murex_dma,exceptions,13
murex_dma,hold_slack_ns,0.004009
murex_dma,max_delays_ns,16.25
murex_dma,period_ns,1.25
murex_dma,power_mw,59.6107
murex_dma,setup_slack_ns,0.013387
murex_dma,synth_cells,59833
murex_dma,timed_endpoints,82416
murex_dma,wire_length_um,469398
