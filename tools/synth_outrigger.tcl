# Top synthesis with the engine partition as a black box

lassign $argv out_dir file_list threads engine_lib sdc
source [file join [file dirname [info script]] synth_common.tcl]
set_thread_count $threads

# Read the slow corner, the macros last and the partition's view after them
read_slow_libraries {fakeram_256x128 fakeregfile_128x64}
read_liberty $engine_lib
bar_cells
keep_registers
read_rtl -top outrigger -blackbox ldpc_engine {*}[read_file_list $file_list]
read_sdc -read_dir /opt/signoff $sdc
keep_clock_gates

# Keep the clamp gate on every partition output, which the UPF names as the isolation
set engine_outputs [get_pins -quiet -filter "direction == output" u_engine*/*]
set clamp_cells {}
foreach cell [get_fanout -from $engine_outputs -levels 1 -only_cells] {
    if {[get_property $cell ref_name] eq "AND2x2_ASAP7_75t_R"} { lappend clamp_cells $cell }
}
puts "synthesis: [llength $clamp_cells] clamp cells kept on [llength $engine_outputs] partition outputs"
if {![llength $engine_outputs] || [llength $clamp_cells] < [llength $engine_outputs]} {
    puts "synthesis: a partition output has no clamp gate"
    exit 1
}
set_dont_touch $clamp_cells

synthesize -stages $out_dir/stages

# Check that every partition kept its own copy of the reset and the clamp control
foreach copy {u_power_seq.eng_rst_n u_power_seq.engine_iso} {
    set found [llength [get_cells -quiet $copy*]]
    puts "synthesis: $found registers of $copy"
    if {$found != 4} {
        puts "synthesis: $copy needs one register for each partition"
        exit 1
    }
}
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_delay max -group_count 10 > $out_dir/checks.rpt
write_netlist $out_dir/outrigger.v

# Count the top's own cells, without the partitions and macros
set own 0
set boxes 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in {ldpc_engine fakeram_256x128 fakeregfile_128x64}} {
        incr boxes
    } else {
        incr own
    }
}
puts "synthesis: outrigger has $own cells of its own beside $boxes partitions and macros"
