# Top final views and extracted timing

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/scenes.tcl
set out_dir $::env(OUTRIGGER_DIR)
# Point the common clock report, which writes under engine_dir, at the top
set engine_dir $out_dir
set final $out_dir/final
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_scene_libraries $top_macros
read_db $out_dir/eco.odb
set ::clock_tree_built 1
define_repair_scenes
hold_macro_margin $top_macros 25
source $platform/setRC.tcl

# Write the layout and netlist before extraction, which drops the router's patches
file mkdir $final
write_db $final/outrigger.odb
write_def $final/outrigger.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $final/outrigger.v
puts "final: wrote $final/outrigger.def, outrigger.odb and outrigger.v"

# Time the extracted layout at both corners; the kit has one set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/outrigger.spef
read_spef $final/outrigger.spef
report_stage_figures route

# Count the clamp gates, which must all stay under their own names
set clamp_cells [get_cells -quiet {u_clamp* u_scan_clamp*}]
check_report "every clamp gate kept" [expr {[llength $clamp_cells] != 4 * (232 + 1) + 4 * (12 + 1)}] \
    "[llength $clamp_cells] cells under u_clamp* and u_scan_clamp*"
check_stop

# Measure the trees on the extracted wires, and the partitions' balance. The
# verdict goes to make signoff (clock-check-top), so that a tree that misses
# its targets still gets its layout and sign-off run.
report_clock_network final 60 1
report_clock_network final_tck 60 1 30.0 tck
report_partition_balance final 30 1
report_macro_balance final $top_macros
puts "final: clock measurement done, $check_failures check(s) failed"
