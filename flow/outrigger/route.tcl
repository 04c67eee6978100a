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

# Keep V4 and V5 off each FIFO macro's pin edge, 0.3 um into the macro, so
# that the router reaches the M4 pins from vias in the channel instead of
# stacking a via on every pin, where the stacks of neighbouring pins short
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set edge [expr {round(0.3 * $dbu)}]
set pin_edge_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $top_macros} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $edge}]
        set x1 [$box xMax]
    } else {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $edge}]
    }
    foreach layer {V4 V5} {
        lappend pin_edge_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]]
    }
}

# Route in detail and count what the checker leaves
set reports $out_dir/reports
file mkdir $reports
set violations $reports/route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1 -or_seed 7
proc count_markers {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set text [read $handle]
    close $handle
    llength [regexp -all -inline -line {^\s*violation type} $text]
}
set markers [count_markers $violations]
puts "route: router left $markers violations"

# Mend the markers that the router leaves. Take the wires of the nets that
# still hold one off and route those nets again, up to three times, because
# the router keeps a stuck wire while it routes around it.
set rounds 3
if {[info exists ::env(ROUTE_MEND_ROUNDS)]} { set rounds $::env(ROUTE_MEND_ROUNDS) }
set round 0
while {$markers > 0 && $round < $rounds} {
    incr round
    set handle [open $violations]
    set names [lsort -unique [regexp -all -inline {net:(\S+)} [read $handle]]]
    close $handle
    foreach {match name} $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "route: round $round reroutes $name"
    }
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1 -or_seed [expr {7 + $round}]
    set markers [count_markers $violations]
}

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
