name,figure,value
vtmp,bench_cycles,5137
vtmp,bench_forward_latency_cycles,6
vtmp,bench_forward_wait_max_cycles,17
vtmp,bench_full_ring_release_cycles,254
vtmp,bench_host_rx_flit_pct,100
vtmp,bench_host_tx_flit_pct,100
vtmp,bench_random_read_fills,0
vtmp,bench_release_latency_cycles,6
vtmp,bench_release_wait_max_cycles,108
vtmp,bench_release_wait_mean_cycles,27.96
vtmp,bench_run_cycles,5353
vtmp,cell_area_um2,14310.9
vtmp,core_area_um2,41843.8
vtmp,die_area_um2,43674.8
vtmp,excepted_endpoints,23770
vtmp,exceptions,15
vtmp,hold_slack_ns,0.001025
vtmp,max_delays_ns,6
vtmp,period_ns,1
vtmp,power_mw,58.8372
vtmp,setup_slack_ns,0.001153
vtmp,synth_cells,81101
vtmp,timed_endpoints,73960
vtmp,wire_length_um,876824
