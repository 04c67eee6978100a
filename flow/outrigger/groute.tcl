# Top global routing

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/scenes.tcl
set out_dir $::env(OUTRIGGER_DIR)
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_scene_libraries $top_macros
read_db $out_dir/cts.odb
set ::clock_tree_built 1
define_repair_scenes
hold_macro_margin $top_macros 25
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*}

# Leave the layers at the router's own capacity. Every east-west net
# crosses the partition column in a channel, and a fifth of M2 to M5 held
# back there gave 525 congested gcells at the channels' west mouths,
# against none at the router's own capacity.

# Keep half of M4 free in a strip at each FIFO macro's pin edge, where the
# router has to reach its M4 pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_strip 3.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $top_macros} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x1 - 0.2}] [expr {[$box yMin] / double($dbu)}] [expr {$x1 + $pin_strip}] [expr {[$box yMax] / double($dbu)}]]
    } else {
        set region [list [expr {$x0 - $pin_strip}] [expr {[$box yMin] / double($dbu)}] [expr {$x0 + 0.2}] [expr {[$box yMax] / double($dbu)}]]
    }
    set_global_routing_region_adjustment $region -layer M4 -adjustment 0.5
}

# Route, and count the gcells over capacity in the congestion report
proc congested_gcells {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set text [read $handle]
    close $handle
    llength [regexp -all -inline -line {^violation type} $text]
}
set congestion $out_dir/reports/groute_congestion.rpt
file mkdir $out_dir/reports
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
puts "timing: groute first routes, [congested_gcells $congestion] congested gcells"

# Time the global routes and repair what they break, logic not remapped
estimate_parasitics -global_routing
report_stage_figures groute_before_repair
global_route -start_incremental

# Delay the partitions' clock pins again ahead of the repair, because the
# routed tree runs later at the registers than its estimate did
delay_partition_clocks func_SS 20.0 global_routing
repair_design
repair_timing -setup -setup_margin 3 -skip_remap
repair_timing -hold -hold_margin 6 -skip_remap
detailed_placement
global_route -end_incremental

# Route the repaired design afresh, which fails on any overflow
file delete $congestion
set failed [catch {global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose} message]
set overflow [congested_gcells $congestion]
puts "timing: groute repaired routes, $overflow congested gcells"

# A trial run may take a few congested gcells on to the detailed router, to
# learn whether it closes them; by default none is allowed
set allowed 0
if {[info exists ::env(GROUTE_CONGESTION_ALLOWED)]} { set allowed $::env(GROUTE_CONGESTION_ALLOWED) }
set failed [expr {$failed && ![string match "*GRT-0116*" $message]}]
check_report "global routing within $allowed congested gcells" [expr {$failed || $overflow > $allowed}] \
    "$overflow congested gcells, see $congestion: $message"
global_connect
check_placement -verbose
check_supplies

# Count the clamp gates, which must all stay under their own names
set clamp_cells [get_cells -quiet {u_clamp* u_scan_clamp*}]
check_report "every clamp gate kept" [expr {[llength $clamp_cells] != 4 * (232 + 1) + 4 * (12 + 1)}] \
    "[llength $clamp_cells] cells under u_clamp* and u_scan_clamp*"

# Report timing and the partitions' balance on the repaired routes
estimate_parasitics -global_routing
report_stage_figures groute
report_partition_balance groute 30 0
report_macro_balance groute $top_macros

write_db $out_dir/groute.odb
write_guides $out_dir/groute.guide
check_stop
