name,figure,value
ldpc_engine,bench_codeword_interval_cycles,64
ldpc_engine,bench_codeword_interval_limit10_cycles,66
ldpc_engine,bench_latency_overhead_cycles,20
ldpc_engine,cell_area_um2,3693.9
ldpc_engine,core_area_um2,10126.2
ldpc_engine,die_area_um2,10565.6
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,7
ldpc_engine,hold_slack_ns,0.005
ldpc_engine,period_ns,0.833
ldpc_engine,power_mw,60.2555
ldpc_engine,setup_slack_ns,0.023938
ldpc_engine,synth_cells,20510
ldpc_engine,timed_endpoints,27440
ldpc_engine,wire_length_um,204779
