# Engine partition synthesis

lassign $argv out_dir file_list threads
source [file join [file dirname [info script]] synth_common.tcl]
set_thread_count $threads

read_slow_libraries fakeregfile_128x64
bar_cells
keep_registers
read_rtl -top ldpc_engine {*}[read_file_list $file_list]
read_sdc -read_dir /opt/signoff flow/constraints/ldpc_engine_func.sdc
keep_clock_gates

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_delay max -group_count 10 > $out_dir/checks.rpt
write_netlist $out_dir/ldpc_engine.v
