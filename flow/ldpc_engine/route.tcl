# Engine partition detailed routing

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/ldpc_engine/scenes.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

read_physical $macro
read_scene_libraries $macro
read_db $engine_dir/groute.odb
read_guides $engine_dir/groute.guide
set ::clock_tree_built 1
define_repair_scenes
set_wires

# Keep V4 and V5 off the macros' pin edge, from the pins 0.3 um into the
# macro. Without this the router stacks a via on every M4 pin, 0.144 um
# apart, and the stacks of neighbouring pins short; with it the pins are
# reached on M4 from vias in the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set pin_edge_blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {V4 V5} {
        lappend pin_edge_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [expr {[$box xMin] + round(0.3 * $dbu)}] [$box yMax]]
    }
}

# Route in detail and count what the checker leaves. Seed 7 is the one that
# routed clean in the first pass; a run with the default seed was not finished.
set reports $engine_dir/reports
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
puts "timing: route router left $markers violations"

# Mend the few markers that the router leaves at macro pins. Take the wires
# of the nets that still hold one off and route those nets again, up to
# three times, because the router keeps a stuck wire while it routes around it.
if {$markers > 0} {
    finish_route
    file delete $violations
    detailed_route -check_only -output_drc $violations
    set markers [count_markers $violations]
}
set round 0
while {$markers > 0 && $round < 3} {
    incr round
    set handle [open $violations]
    set names [lsort -unique [regexp -all -inline {net:(\S+)} [read $handle]]]
    close $handle
    foreach {match name} $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "timing: route round $round reroutes $name"
    }
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1 -or_seed [expr {7 + $round}]
    set markers [count_markers $violations]
}

# Take the pin edge blocks off again, since they guide the router and stand
# for no shape of the layout, and count the markers without them
foreach obstruction $pin_edge_blocks { odb::dbObstruction_destroy $obstruction }
file delete $violations
detailed_route -check_only -output_drc $violations
set markers [count_markers $violations]
puts "timing: route router violations $markers"
check_report "detailed routing without violations" [expr {$markers > 0}] "$markers violations, see $violations"

# Check antennas, which the kit's LEF defines no rules for
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "timing: route antenna violations $antennas"
check_report "antenna check clean" [expr {$antennas > 0}] "$antennas nets, see $reports/route_antenna.rpt"

# Fill the rows with plain fillers, because decap cells laid after the
# route can break the spacing to wires that are already there
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies
check_port_buffers {clk}
check_stop

# Write the layout before extraction, which drops the router's patches
set final $engine_dir/final
file mkdir $final
write_db $engine_dir/route.odb
write_def $engine_dir/route.def
file copy -force $engine_dir/route.def $final/ldpc_engine.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $final/ldpc_engine.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $engine_dir/route.spef
read_spef $engine_dir/route.spef
report_stage_figures route
