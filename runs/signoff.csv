name,figure,value
ldpc_engine,bench_codeword_interval_cycles,64
ldpc_engine,bench_codeword_interval_limit10_cycles,64
ldpc_engine,bench_latency_overhead_cycles,20
ldpc_engine,cell_area_um2,3571.9
ldpc_engine,core_area_um2,10126.2
ldpc_engine,die_area_um2,10565.6
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,7
ldpc_engine,hold_slack_ns,0.005812
ldpc_engine,period_ns,0.833
ldpc_engine,power_mw,59.9566
ldpc_engine,setup_slack_ns,0.037177
ldpc_engine,synth_cells,20029
ldpc_engine,timed_endpoints,25193
ldpc_engine,wire_length_um,190921
outrigger,bench_codeword_interval_cycles,64
outrigger,bench_codeword_interval_limit10_cycles,66
outrigger,bench_latency_overhead_cycles,20
outrigger,cell_area_um2,6373.44
outrigger,core_area_um2,89704.6
outrigger,die_area_um2,91200
outrigger,excepted_endpoints,3048
outrigger,exceptions,22
outrigger,hold_slack_ns,0.01384
outrigger,max_delays_ns,1.333
outrigger,multicycles,10
outrigger,period_ns,0.833
outrigger,power_mw,307.88
outrigger,setup_slack_ns,0.013832
outrigger,synth_cells,22554
outrigger,timed_endpoints,63505
outrigger,wire_length_um,820177
