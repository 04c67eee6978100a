# Top floorplan

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/outrigger/settings.tcl
set out_dir $::env(OUTRIGGER_DIR)
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_corner SS $top_macros
read_liberty $::env(ENGINE_LIB)
read_verilog $::env(NETLIST)
link_design outrigger
read_constraints_strict $::env(SDC)
check_constrained
check_stop

# Start from the die of the specification and rows inside a pin margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, core %.3f %.3f %.3f %.3f" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# Find the partitions and macros by master
proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    set pairs [lmap inst $found {list [$inst getName] $inst}]
    lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}
}
set engines [instances_of ldpc_engine]
set ingress_macros [instances_of fakeram_256x128]
set egress_macros [instances_of fakeregfile_128x64]
set counts "[llength $engines] partitions, [llength $ingress_macros] ingress and [llength $egress_macros] egress macros"
check_report "partitions and macros found ($counts)" \
    [expr {[llength $engines] != 4 || [llength $ingress_macros] != 4 || [llength $egress_macros] != 2}] $counts
check_stop
set names [lmap inst $engines {$inst getName}]
check_report "partitions named u_engine0 to u_engine3" [expr {$names ne {u_engine0 u_engine1 u_engine2 u_engine3}}] $names
check_stop

# Stack the partitions in one column, centred, u_engine0 south
set engine_master [[lindex $engines 0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# Stack the partitions at a pitch of whole macro steps, up to the channel
# limit. The step is a multiple of the row height and of the M4 track pitch,
# so every partition's M4 pins stay on the top's tracks; with a pitch off that
# grid the router found no access to 1,560 pins of three partitions.
set engine_pitch [snap_down [expr {$engine_height + $max_channel}] $macro_y_pitch]
set channel [expr {$engine_pitch - $engine_height}]
set north_height [expr {$core_y1 - $core_y0 - $south_height - 3 * $engine_pitch - $engine_height}]
check_report [format "partition column fits (channels %.2f um, north region %.2f um)" $channel $north_height] \
    [expr {$channel < $min_channel || $north_height < $min_north_height}] \
    "channels under $min_channel um or north region under $min_north_height um"
check_stop

set engine_x0 [snap [expr {($die_width - $engine_width) / 2}] $macro_x_pitch]
set engine_x1 [expr {$engine_x0 + $engine_width}]
set stack_height [expr {4 * $engine_height + 3 * $channel}]
set engine_y0 {}
foreach inst $engines {
    set y [expr {$core_y0 + $south_height + [llength $engine_y0] * $engine_pitch}]
    lappend engine_y0 $y
    place_macro -macro_name [$inst getName] -location [list $engine_x0 $y] -orientation R0 -exact
    puts [format "floorplan: %s at %.3f %.3f, %.3f x %.3f um" [$inst getName] $engine_x0 $y $engine_width $engine_height]
}
set stack_y0 [lindex $engine_y0 0]
set stack_y1 [expr {$stack_y0 + $stack_height}]
puts [format "floorplan: channels %.2f um, north region from %.2f um" $channel $stack_y1]

# Stack the ingress macros on the west edge, pins facing the partitions
set ingress_master [[lindex $ingress_macros 0] getMaster]
set ingress_height [expr {[$ingress_master getHeight] / double($dbu)}]
set ingress_column_height [expr {4 * $ingress_height + 3 * $macro_gap}]
set ingress_x [snap [expr {$core_x0 + $pin_escape}] $macro_x_pitch]
set ingress_y [snap [expr {($stack_y0 + $stack_y1 - $ingress_column_height) / 2}] $macro_y_pitch]
set index 0
foreach inst $ingress_macros {
    set y [expr {$ingress_y + $index * ($ingress_height + $macro_gap)}]
    place_macro -macro_name [$inst getName] -location [list $ingress_x $y] -orientation MY -exact
    puts [format "floorplan: %s at %.3f %.3f MY" [$inst getName] $ingress_x $y]
    incr index
}

# Stack the egress macros east at mid-height, pins facing the return registers
set egress_master [[lindex $egress_macros 0] getMaster]
set egress_height [expr {[$egress_master getHeight] / double($dbu)}]
set egress_x [snap [expr {$engine_x1 + $return_width + $egress_offset}] $macro_x_pitch]
set egress_y [snap [expr {($stack_y0 + $stack_y1) / 2 - $egress_height}] $macro_y_pitch]
set index 0
foreach inst $egress_macros {
    set y [expr {$egress_y + $index * $egress_height}]
    place_macro -macro_name [$inst getName] -location [list $egress_x $y] -orientation R0 -exact
    puts [format "floorplan: %s at %.3f %.3f R0" [$inst getName] $egress_x $y]
    incr index
}
foreach inst [concat $engines $ingress_macros $egress_macros] { $inst setPlacementStatus FIRM }
check_macros

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

# Group the registers that face each partition, found through its pins
proc box_dbu {x0 y0 x1 y1} {
    global dbu
    lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}
}
proc guide {name cells box} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[box_dbu {*}$box]
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL"} { $group addInst $inst }
    }
    puts [format "floorplan: region %s, %d cells in %.2f %.2f %.2f %.2f" $name [llength $cells] {*}$box]
    return [llength $cells]
}
proc edge_pins {engine patterns} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $engine/$pattern]
    }
    return $pins
}
set index 0
foreach inst $engines {
    set name [$inst getName]
    set y0 [lindex $engine_y0 $index]
    set y1 [expr {$y0 + $engine_height}]

    set load_pins [edge_pins $name {rst_n ld_valid ld_last ld_frame_err ld_hard* ld_flag* ld_tag* cfg_*}]
    set load_registers [get_fanin -to $load_pins -startpoints_only -only_cells -flat]
    # Keep the load request's clamp here but leave its register free, so that it
    # stands by the assignment logic and the wire across the die lies on the
    # hop from the partition, which has no logic on it
    set request_pins [edge_pins $name {ld_req ld_spec}]
    set request_clamps [lsearch -all -inline -not -exact [get_fanout -from $request_pins -levels 1 -only_cells -flat] [get_cells $name]]
    lappend load_registers {*}$request_clamps
    set load_box [list [expr {$engine_x0 - $pin_gap - $load_width}] $y0 [expr {$engine_x0 - $pin_gap}] $y1]
    set found [guide load_e$index $load_registers $load_box]
    check_report "load registers of $name found" [expr {$found < [llength $load_pins]}] \
        "$found registers for [llength $load_pins] pins"

    set return_pins [edge_pins $name {ul_valid ul_last ul_req ul_data* ul_tag* ul_status* st_idle}]
    set clamps [get_fanout -from $return_pins -levels 1 -only_cells -flat]
    set clamps [lsearch -all -inline -not -exact $clamps [get_cells $name]]
    set return_registers [get_fanout -from $return_pins -endpoints_only -only_cells -flat]
    lappend return_registers {*}[get_fanin -to [edge_pins $name {ul_grant}] -startpoints_only -only_cells -flat]

    # Keep the partition's copy of the clamp control with its clamps
    set clamp_control [get_fanin -to [get_pins u_clamp$index.u_pass/A] -startpoints_only -only_cells -flat]
    check_report "clamp control of $name found" [expr {[llength $clamp_control] != 1}] \
        "[llength $clamp_control] registers drive u_clamp$index"
    lappend return_registers {*}$clamp_control
    set return_box [list [expr {$engine_x1 + $pin_gap}] $y0 [expr {$engine_x1 + $pin_gap + $return_width}] $y1]
    set found [guide return_e$index [concat $clamps $return_registers] $return_box]
    check_report "clamps and return registers of $name found" \
        [expr {[llength $clamps] < [llength $return_pins] || [llength $return_registers] < [llength $return_pins]}] \
        "[llength $clamps] clamps, [llength $return_registers] registers for [llength $return_pins] pins"

    # Hold the BIST registers in the channel above the partition, by its north pins
    set test_in [edge_pins $name {bist_en bist_start bist_sel*}]
    set test_out [edge_pins $name {bist_done bist_fail bist_log*}]
    set test_cells [get_fanin -to $test_in -startpoints_only -only_cells -flat]
    set test_clamps [lsearch -all -inline -not -exact [get_fanout -from $test_out -levels 1 -only_cells -flat] [get_cells $name]]
    lappend test_cells {*}$test_clamps {*}[get_fanout -from $test_out -endpoints_only -only_cells -flat]
    set test_y0 [expr {$y1 + $row_halo}]
    set found [guide test_e$index $test_cells [list $engine_x0 $test_y0 $engine_x1 [expr {$test_y0 + $test_height}]]]
    check_report "BIST registers of $name found" [expr {$found < [llength $test_in] + 2 * [llength $test_out]}] \
        "$found cells for [llength $test_in] inputs and [llength $test_out] outputs"
    incr index
}

# Keep the test and power control north, found by instance name, but leave each
# memory's BIST log free to sit by its macro, because it compares the macro's whole
# word, and leave the per-engine registers in the regions beside their partitions.
# The BIST record's selection stays north. Left free, it stood between the
# logs of both sides, and the 548 bits of the ingress logs crowded the west
# mouth of the middle channel.
set north_cells {}
foreach unit $north_units {
    set cells [get_cells -quiet -hierarchical $unit/*]
    if {![llength $cells]} { set cells [get_cells -quiet $unit.*] }
    check_report "north unit $unit found" [expr {![llength $cells]}] "no cell under $unit"
    foreach cell $cells {
        set name [get_full_name $cell]
        set exempt 0
        foreach part $north_exempt {
            if {[string first ".$part\[" $name] >= 0} { set exempt 1 }
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getGroup] ne "NULL"} { set exempt 1 }
        if {!$exempt} { lappend north_cells $cell }
    }
}
guide north $north_cells [list $core_x0 [expr {$stack_y1 + $row_halo + $test_height}] $core_x1 $core_y1]
check_stop

# Keep the placer out of the channels above each BIST strip. Left open, they
# drew the entry register and the ingress BIST logs in from the crowded west
# column, and the wires back to it crowded the channels' west mouths (782
# congested gcells in run 6). The blockages are soft, so that repair can
# still buffer the nets that cross a channel.
for {set index 0} {$index < 3} {incr index} {
    set y0 [expr {[lindex $engine_y0 $index] + $engine_height + $row_halo + $test_height}]
    set y1 [expr {[lindex $engine_y0 [expr {$index + 1}]] - $row_halo}]
    set blockage [odb::dbBlockage_create $block {*}[box_dbu $engine_x0 $y0 $engine_x1 $y1]]
    $blockage setSoft
    puts [format "floorplan: channel %d kept free from %.2f to %.2f um" $index $y0 $y1]
}

# Place pins by interface, spread over each group's span
proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]
}
proc spread {names side layer from to} {
    global die_width die_height
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" $count $side $from $to]
}
set lanes [bits s_axis_tdata*]
set half [expr {[llength $lanes] / 2}]
set west [concat [lrange $lanes 0 [expr {$half - 1}]] [bits s_axis_tvalid] [bits s_axis_tready] [bits s_axis_tlast] \
    [bits s_axis_tuser*] [lrange $lanes $half end]]
spread $west west $pin_h_layer $ingress_y [expr {$ingress_y + $ingress_column_height}]
set east [concat [bits m_axis_tvalid] [bits m_axis_tready] [bits m_axis_tlast] [bits m_axis_tuser*] [bits m_axis_tdata*]]
set egress_mid [expr {$egress_y + $egress_height}]
spread $east east $pin_h_layer [expr {$egress_mid - $east_pin_span / 2}] [expr {$egress_mid + $east_pin_span / 2}]

# Put engine chains over their partition, top and TAP chains west of it
set scan_in_top {}
set scan_out_top {}
set scan_in_engine {}
set scan_out_engine {}
for {set bit 0} {$bit < 69} {incr bit} {
    if {$bit < 21} {
        lappend scan_in_top "scan_in\[$bit\]"
        lappend scan_out_top "scan_out\[$bit\]"
    } else {
        lappend scan_in_engine "scan_in\[$bit\]"
        lappend scan_out_engine "scan_out\[$bit\]"
    }
}
spread [concat [bits scan_mode] [bits scan_en] $scan_in_top] south $pin_v_layer $core_x0 $engine_x0
spread $scan_in_engine south $pin_v_layer $engine_x0 $engine_x1
spread [concat [bits clk] [bits rst_n] [bits tck] [bits tms] [bits tdi] [bits tdo] [bits trst_n] $scan_out_top] \
    north $pin_v_layer $core_x0 $engine_x0
spread $scan_out_engine north $pin_v_layer $engine_x0 $engine_x1
spread [concat [bits pmc_down_req] [bits pmc_rail_ok] [bits pmc_down_ack] [bits pmc_idle]] \
    north $pin_v_layer $engine_x1 $core_x1

# Check that every port got a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
check_report "every port placed" [llength $unplaced] "[llength $unplaced] ports without a pin: [lrange $unplaced 0 9]"
check_stop

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
