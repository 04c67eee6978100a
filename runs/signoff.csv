name,figure,value
ldpc_engine,bench_codeword_interval_cycles,64
ldpc_engine,bench_codeword_interval_limit10_cycles,64
ldpc_engine,bench_latency_alone_k0_cycles,20
ldpc_engine,bench_latency_alone_k10_cycles,653
ldpc_engine,bench_latency_alone_k1_cycles,84
ldpc_engine,bench_latency_alone_k2_cycles,148
ldpc_engine,bench_latency_alone_k3_cycles,212
ldpc_engine,bench_latency_alone_k4_cycles,276
ldpc_engine,bench_latency_alone_k5_cycles,339
ldpc_engine,bench_latency_alone_k6_cycles,404
ldpc_engine,bench_latency_alone_k7_cycles,468
ldpc_engine,bench_latency_alone_k8_cycles,531
ldpc_engine,bench_latency_alone_k9_cycles,596
ldpc_engine,bench_latency_back_to_back_k0_cycles,543
ldpc_engine,bench_latency_back_to_back_k10_cycles,1289
ldpc_engine,bench_latency_back_to_back_k1_cycles,921
ldpc_engine,bench_latency_back_to_back_k2_cycles,989
ldpc_engine,bench_latency_back_to_back_k3_cycles,720
ldpc_engine,bench_latency_back_to_back_k4_cycles,653
ldpc_engine,bench_latency_back_to_back_k5_cycles,341
ldpc_engine,bench_latency_back_to_back_k6_cycles,921
ldpc_engine,bench_latency_back_to_back_k7_cycles,785
ldpc_engine,bench_latency_back_to_back_k8_cycles,995
ldpc_engine,bench_latency_back_to_back_k9_cycles,667
ldpc_engine,bench_latency_overhead_cycles,20
ldpc_engine,bench_peak_end_ns,2821.84
ldpc_engine,bench_peak_start_ns,479.959
ldpc_engine,cell_area_um2,3657.32
ldpc_engine,core_area_um2,10126.2
ldpc_engine,die_area_um2,10565.6
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,7
ldpc_engine,hold_slack_ns,0.008868
ldpc_engine,period_ns,0.833
ldpc_engine,power_mw,61.345
ldpc_engine,setup_slack_ns,0.026867
ldpc_engine,synth_cells,20029
ldpc_engine,timed_endpoints,25193
ldpc_engine,wire_length_um,193251
outrigger,bench_codeword_interval_cycles,64
outrigger,bench_codeword_interval_limit10_cycles,64
outrigger,bench_latency_alone_k0_cycles,20
outrigger,bench_latency_alone_k10_cycles,653
outrigger,bench_latency_alone_k1_cycles,84
outrigger,bench_latency_alone_k2_cycles,148
outrigger,bench_latency_alone_k3_cycles,212
outrigger,bench_latency_alone_k4_cycles,276
outrigger,bench_latency_alone_k5_cycles,339
outrigger,bench_latency_alone_k6_cycles,404
outrigger,bench_latency_alone_k7_cycles,468
outrigger,bench_latency_alone_k8_cycles,531
outrigger,bench_latency_alone_k9_cycles,596
outrigger,bench_latency_back_to_back_k0_cycles,543
outrigger,bench_latency_back_to_back_k10_cycles,1289
outrigger,bench_latency_back_to_back_k1_cycles,921
outrigger,bench_latency_back_to_back_k2_cycles,989
outrigger,bench_latency_back_to_back_k3_cycles,720
outrigger,bench_latency_back_to_back_k4_cycles,653
outrigger,bench_latency_back_to_back_k5_cycles,341
outrigger,bench_latency_back_to_back_k6_cycles,921
outrigger,bench_latency_back_to_back_k7_cycles,785
outrigger,bench_latency_back_to_back_k8_cycles,995
outrigger,bench_latency_back_to_back_k9_cycles,667
outrigger,bench_latency_overhead_cycles,20
outrigger,bench_peak_end_ns,2821.84
outrigger,bench_peak_start_ns,479.959
outrigger,cell_area_um2,6646.21
outrigger,core_area_um2,89704.6
outrigger,die_area_um2,91200
outrigger,excepted_endpoints,7336
outrigger,exceptions,24
outrigger,hold_slack_ns,0.01391
outrigger,max_delays_ns,1.333
outrigger,multicycles,10
outrigger,period_ns,0.833
outrigger,power_mw,314.116
outrigger,setup_slack_ns,0.022297
outrigger,synth_cells,22553
outrigger,timed_endpoints,63817
outrigger,wire_length_um,854783
