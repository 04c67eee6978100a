# Cell counts by unit

lassign $argv level out_file file_list threads engine_lib
source [file join [file dirname [info script]] synth_common.tcl]
set_thread_count $threads

# Group the cells of the flat result into the modules that they came from, and
# keep the rotators whole, which would otherwise merge into the partition's own logic
if {$level eq "ldpc_engine"} {
    set_keep_hierarchy -all -across rotator
    read_slow_libraries fakeregfile_128x64
    bar_cells
    keep_registers
    read_rtl -top ldpc_engine {*}[read_file_list $file_list]
    read_sdc -read_dir /opt/signoff flow/constraints/ldpc_engine_func.sdc
} else {
    set_keep_hierarchy -all -across
    read_slow_libraries {fakeram_256x128 fakeregfile_128x64}
    read_liberty $engine_lib
    bar_cells
    keep_registers
    read_rtl -top outrigger -blackbox ldpc_engine {*}[read_file_list $file_list]
    read_sdc -read_dir /opt/signoff flow/constraints/outrigger_func.sdc
}
keep_clock_gates

synthesize
report_cell_usage > $out_file
