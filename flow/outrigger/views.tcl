# Top hand-off views of one corner

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/outrigger/settings.tcl
set out_dir $::env(OUTRIGGER_DIR)
set corner $::env(VIEW_CORNER)
set engine_views $::env(ENGINE_VIEWS)
set final $out_dir/final
set_thread_count $::env(THREADS)

# Read one corner only, because a second corner would lend its clock-to-output to the first
read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_corner $corner $top_macros
read_liberty $engine_views/ldpc_engine_$corner.lib
read_db $final/outrigger.odb
set ::clock_tree_built 1
read_constraints_strict flow/constraints/outrigger_views.sdc
source $platform/setRC.tcl
check_stop

# Extract the routed layout; the kit has one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/outrigger_$corner.spef
read_spef $final/outrigger_$corner.spef
puts "views: wrote $final/outrigger_$corner.spef"

# Write the timing model, and the abstract once
write_timing_model -library_name outrigger_$corner $final/outrigger_$corner.lib
puts "views: wrote $final/outrigger_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final/outrigger.lef
    puts "views: wrote $final/outrigger.lef"
}

# State the insertion delay at the clock pin for the chip's clock plan
set insertion [mean_clock_arrival clk]
puts [format "views: %s insertion delay of clk %.1f ps" $corner $insertion]
set record [open $final/outrigger_${corner}_insertion.txt w]
puts $record [format "clk %.1f ps" $insertion]
close $record
