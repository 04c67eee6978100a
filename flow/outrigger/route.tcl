# Top detailed routing

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/scenes.tcl
set out_dir $::env(OUTRIGGER_DIR)
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_scene_libraries $top_macros
read_db $out_dir/groute.odb
read_guides $out_dir/groute.guide
set ::clock_tree_built 1
define_repair_scenes
hold_macro_margin $top_macros 25
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep vias off the FIFO macros' pin edges while routing
set block [ord::get_db_block]
set pin_edge_blocks [block_macro_pin_edges $top_macros]

# Route in detail and mend what the checker leaves
set reports $out_dir/reports
file mkdir $reports
set violations $reports/route_drc.rpt
set rounds 3
if {[info exists ::env(ROUTE_MEND_ROUNDS)]} { set rounds $::env(ROUTE_MEND_ROUNDS) }
route_and_mend $violations $rounds route

# Take the pin edge blocks off again, since they stand for no shape of the
# layout, and count the markers without them
foreach obstruction $pin_edge_blocks { odb::dbObstruction_destroy $obstruction }
file delete $violations
detailed_route -check_only -output_drc $violations
set markers [count_markers $violations]
puts "route: router violations $markers"
check_report "detailed routing without violations" [expr {$markers > 0}] "$markers violations, see $violations"

# Check antennas, which the kit's LEF defines no rules for
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: antenna violations $antennas"
check_report "antenna check clean" [expr {$antennas > 0}] "$antennas nets, see $reports/route_antenna.rpt"

# Fill the rows with plain fillers, because decap cells laid after the
# route can break the spacing to wires that are already there
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

write_db $out_dir/route.odb
write_def $out_dir/route.def
check_stop
