# Engine partition global routing

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/ldpc_engine/scenes.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

read_physical $macro
read_scene_libraries $macro
read_db $engine_dir/cts.odb
set ::clock_tree_built 1
define_repair_scenes
set_wires
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}
foreach mode $scene_modes {
    set_mode $mode
    set_clock_uncertainty -hold 25 [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "name == rclk || name == wclk"]
}
set_mode func

# Keep a fifth of M3 to M5 free for the detailed router and more of M2, which
# also carries the cells' pin access. M6 keeps all its tracks, because its
# supply straps already take a third of them and it is the only horizontal
# layer over the macros.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M5 0.2
set_global_routing_layer_adjustment M6 0.0

# Keep half of M4 free in a strip west of each macro, where the
# router has to reach its M4 pins at every third track
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_strip 3.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu) - $pin_strip}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMin] / double($dbu) + 0.2}] [expr {[$box yMax] / double($dbu)}]]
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
set congestion $engine_dir/reports/groute_congestion.rpt
file mkdir $engine_dir/reports
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
puts "timing: groute first routes, [congested_gcells $congestion] congested gcells"

# Time the global routes and repair what they break
estimate_parasitics -global_routing
report_stage_figures groute_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental

# Route the repaired design afresh, which fails on any overflow
file delete $congestion
set failed [catch {global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose} message]
set overflow [congested_gcells $congestion]
puts "timing: groute repaired routes, $overflow congested gcells"
check_report "global routing without overflow" [expr {$failed || $overflow > 0}] "$overflow congested gcells, see $congestion: $message"
global_connect
check_placement -verbose
check_supplies
check_port_buffers {clk}

# Report timing on the repaired routes
estimate_parasitics -global_routing
report_stage_figures groute
check_stop

write_db $engine_dir/groute.odb
write_guides $engine_dir/groute.guide
