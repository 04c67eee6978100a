# Engine partition hand-off views of one corner

source flow/common/platform.tcl
source flow/common/checks.tcl
set engine_dir $::env(ENGINE_DIR)
set corner $::env(VIEW_CORNER)
set macro fakeregfile_128x64
set final $engine_dir/final
set_thread_count $::env(THREADS)

# Read one corner only, because a second corner would lend its clock-to-output to the first
read_physical $macro
read_corner $corner $macro
read_db $engine_dir/route.odb
set ::clock_tree_built 1
read_constraints_strict flow/constraints/ldpc_engine_views.sdc
set_wires
check_stop

# Extract the routed layout; the kit has one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ldpc_engine_$corner.spef
read_spef $final/ldpc_engine_$corner.spef
puts "views: wrote $final/ldpc_engine_$corner.spef"

# Write the timing model, and the abstract once
write_timing_model -library_name ldpc_engine_$corner $final/ldpc_engine_$corner.lib
puts "views: wrote $final/ldpc_engine_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final/ldpc_engine.lef
    puts "views: wrote $final/ldpc_engine.lef"
}

# State the insertion delay that the top's tree balances to
set insertion [mean_clock_arrival clk]
puts [format "views: %s insertion delay of clk %.1f ps" $corner $insertion]
set record [open $final/ldpc_engine_${corner}_insertion.txt w]
puts $record [format "clk %.1f ps" $insertion]
close $record
