# Top repair on the routed layout

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/scenes.tcl
set out_dir $::env(OUTRIGGER_DIR)
set reports $out_dir/reports
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_scene_libraries $top_macros
# Repair rounds chain: each reads the last round's database (ECO_INPUT) and
# writes its own (ECO_OUTPUT)
set eco_input route
set eco_output eco
if {[info exists ::env(ECO_INPUT)]} { set eco_input $::env(ECO_INPUT) }
if {[info exists ::env(ECO_OUTPUT)]} { set eco_output $::env(ECO_OUTPUT) }
read_db $out_dir/$eco_input.odb
set ::clock_tree_built 1
define_repair_scenes
hold_macro_margin $top_macros 25
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${eco_output}_start.spef
read_spef $out_dir/${eco_output}_start.spef
report_stage_figures ${eco_output}_start

# Note every cell's master and place, so that only new and resized cells
# move in legalization and only their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Buffer every port that still meets logic directly
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in {clk tck} || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [sta::find_net [$net getName]] \
            -location [list $x $y] -buffer_name eco_port_buffer -net_name eco_port_net]
    } else {
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_ports $name] \
            -location [list $x $y] -buffer_name eco_port_buffer -net_name eco_port_net]
    }
    lappend port_buffers [get_full_name $buffer]
}
if {[llength $port_buffers]} { set_dont_touch $port_buffers }
puts "eco: [llength $port_buffers] port buffers added"

# Mend each clock tree pin over 58 ps at the slow corner, 2 ps under the
# final check's limit, by upsizing its driver. A new buffer in a branch was
# tried in run 11 and delayed the port registers behind it by 13 ps, so a pin
# whose driver is the largest buffer already is left to the final check.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach item [concat [clock_network clk] [clock_network tck]] {
    lassign $item pin kind
    if {[get_property $pin direction] ne "input" || [scene_pin_slew $pin func_SS] <= 58.0} continue
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver_pin]} continue
    set driver [get_cells -of_objects $driver_pin]
    set size [lsearch -exact $clock_sizes [get_property $driver ref_name]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
        replace_cell $driver [lindex $clock_sizes [expr {$size + 1}]]
        puts "eco: upsized [get_full_name $driver] to [lindex $clock_sizes [expr {$size + 1}]] for [get_full_name $pin]"
        continue
    }
    puts "eco: left [get_full_name $pin] at [format %.1f [scene_pin_slew $pin func_SS]] ps, its driver is the largest buffer"
}

# Repair setup, then hold, logic not remapped. The second round asks for
# wider margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN in ps), since the sign-off
# read a few picoseconds less than the first round.
set setup_margin 3
set hold_margin 6
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
repair_timing -setup -setup_margin $setup_margin -skip_remap

# Delay the clock of each register that still ends a path under
# ECO_SKEW_MARGIN ps by one buffer on its clock pin, where its inputs keep
# ECO_SKEW_HOLD ps of hold and the paths that it starts ECO_SKEW_SETUP ps.
# Sizing could not mend u_dispatch.ld_flag[431] in run 15: its data crosses
# 330 um from the ingress side, and its clock leaves arrive 30 ps before
# those of u_dispatch.beat_a, which launches it.
set skewed {}
if {[info exists ::env(ECO_SKEW_MARGIN)]} {
    set skew_margin $::env(ECO_SKEW_MARGIN)
    set skew_hold $::env(ECO_SKEW_HOLD)
    set skew_setup $::env(ECO_SKEW_SETUP)
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $skew_margin] {
        set pin [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        dict set candidates [get_full_name $cell] [get_property $path slack]
    }
    # Leave the port registers, whose clocks the top's clock target holds
    # within 30 ps of the mean. In run 23 the second round delayed 23 egress
    # port registers, which took them to 34.5 ps.
    set port_cells [dict create]
    foreach cell [port_registers] { dict set port_cells $cell 1 }
    dict for {name slack} $candidates {
        if {[dict exists $port_cells $name]} {
            puts [format "eco: clock of %s left, setup %.1f, a port register" $name $slack]
            continue
        }
        set clock_pin [get_pins $name/CLK]
        set hold_path [lindex [find_timing_paths -path_delay min -to [get_pins $name/*] -group_path_count 1] 0]
        set hold [get_property $hold_path slack]
        set hold_pin [get_full_name [get_property $hold_path endpoint]]
        set from [get_property [lindex [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] 0] slack]
        if {$hold < $skew_hold || $from < $skew_setup} {
            puts [format "eco: clock of %s left, setup %.1f, hold %.1f at %s, setup of its outputs %.1f ps" $name $slack $hold $hold_pin $from]
            continue
        }
        set box [[[$block findInst $name] findITerm CLK] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location $location \
            -buffer_name eco_skew_buffer -net_name eco_skew_net]
        lappend skewed [get_full_name $buffer]
        # The two clock nets keep the extracted wires until they are routed
        set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name/*] -group_path_count 1] 0] slack]
        puts [format "eco: clock of %s delayed by [get_full_name $buffer], setup %.1f to %.1f ps, hold was %.1f ps at %s" $name $slack $after $hold $hold_pin]
    }
    if {[llength $skewed]} { set_dont_touch $skewed }
    puts "eco: [llength $skewed] register clocks delayed"
}
repair_timing -hold -hold_margin $hold_margin -skip_remap

# Pad each scan hop that hold repair leaves under its margin with a buffer at
# the scan input, because a chain hop has the whole shift period for setup.
# In run 23 the hop from u_top_mbist.bist_run into the ingress March
# sequencer, whose clock came 37 ps later, stayed at +8.9 ps at FF.
set padded 0
set padded_flops [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {![regexp {^(.*)/SI$} [get_full_name $pin] -> flop] || [dict exists $padded_flops $flop]} continue
    dict set padded_flops $flop 1
    set box [[[$block findInst $flop] findITerm SI] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name eco_scan_hold_buffer -net_name eco_scan_hold_net
    puts [format "eco: scan hop into %s padded, hold was %.1f ps" $flop [get_property $path slack]]
    incr padded
}
puts "eco: $padded scan hops padded for hold"

# Legalize the new and resized cells with the others held, then free those
# again. A port buffer may have to go some way from its pin, since the rows
# west of the ingress macros are too short to hold cells.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement -max_displacement {60 20}
foreach inst $held { $inst setPlacementStatus PLACED }

# Take the wires off every net of a cell that is new, resized or moved, so
# that the router connects them afresh
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets in detail with vias kept off the FIFO macros' pin
# edges, mend the markers, then count them without the edge blocks
file mkdir $reports
set violations $reports/${eco_output}_drc.rpt
set pin_edge_blocks [block_macro_pin_edges $top_macros]
route_and_mend $violations 3 eco
foreach obstruction $pin_edge_blocks { odb::dbObstruction_destroy $obstruction }
file delete $violations
detailed_route -check_only -output_drc $violations
set markers [count_markers $violations]
puts "eco: router violations $markers"
check_report "detailed routing of the repair without violations" [expr {$markers > 0}] "$markers violations, see $violations"
set antennas [check_antennas -report_file $reports/${eco_output}_antenna.rpt]
puts "eco: antenna violations $antennas"
check_report "antenna check clean after the repair" [expr {$antennas > 0}] "$antennas nets, see $reports/${eco_output}_antenna.rpt"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies
check_port_buffers {clk tck}

# Swap the logic cells of the paths still under a setup margin (ECO_VT_MARGIN
# in ps, timed on the wires just routed) to SLVT, which keeps each cell's
# footprint and pins, so nothing moves and no wire changes. The sign-off of
# run 15 read 13 ps less than this stage on u_top_mbist.bist_run to the
# egress macros' wdata_in (-1.6 ps), which the repair above could not move.
if {[info exists ::env(ECO_VT_MARGIN)]} {
    set vt_margin $::env(ECO_VT_MARGIN)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/${eco_output}_vt.spef
    read_spef $out_dir/${eco_output}_vt.spef
    report_stage_figures ${eco_output}_before_vt
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
        set changed 0
        foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $vt_margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set cell [get_cells -quiet -of_objects $pin]
                if {![llength $cell] || [string match clkbuf_* [get_full_name $cell]]} continue
                set master [get_property $cell ref_name]
                if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
                if {![llength [get_lib_cells -quiet */${stem}SL]]} continue
                replace_cell $cell ${stem}SL
                incr changed
            }
        }
        puts "eco: round $round swapped $changed cells to SLVT on paths under $vt_margin ps"
        if {!$changed} break
        incr swapped $changed
    }
    puts "eco: $swapped cells swapped to SLVT"
    report_stage_figures ${eco_output}_after_vt
}

write_db $out_dir/$eco_output.odb
write_def $out_dir/$eco_output.def
check_stop
