# Top metal-only change of release 1.2

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/scenes.tcl
set out_dir $::env(OUTRIGGER_DIR)
set reports $out_dir/reports
set_thread_count $::env(THREADS)
file mkdir $reports

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_scene_libraries $top_macros
read_db $::env(ECO_START)
set ::clock_tree_built 1
define_repair_scenes
hold_macro_margin $top_macros 25
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the start on its routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/metal_eco_start.spef
read_spef $out_dir/metal_eco_start.spef
report_stage_figures metal_eco_start

# Note every cell's master and place, and every net's pins, so that the
# stage can show that no cell moved and list the nets that it changed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
global_route -start_incremental

# Locate an instance's origin and a pin's centre in microns
proc inst_point {name} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: no instance $name" }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find a register by its RTL name; the database escapes the brackets and
# synthesis appends its cell kind after a $
proc register {rtl_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {$name eq $rtl_name || [string first "$rtl_name\$" $name] == 0} { lappend found [$inst getName] }
    }
    if {[llength $found] != 1} { error "metal_eco: $rtl_name matches [llength $found] instances" }
    return [lindex $found 0]
}
proc pin_net {inst_name pin} {
    global block
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal_eco: $inst_name/$pin is on no net" }
    return [$net getName]
}

# Read the nets found by function, and take for each label the one nearest a point
set taps [dict create]
set handle [open $::env(ECO_TAPS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^tap (\S+) (\S+) (equal|complement)$} $line -> label net polarity]} {
        dict lappend taps $label [list $net $polarity]
    } elseif {$line ne "" && ![string match "#*" $line]} {
        error "metal_eco: unparsed line in $::env(ECO_TAPS): $line"
    }
}
close $handle
proc nearest_tap {label polarity point} {
    global taps block
    set best ""
    set best_distance 1e9
    foreach entry [dict get $taps $label] {
        lassign $entry name sense
        if {$sense ne $polarity} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "metal_eco: tap $name of $label is not in the layout" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gap [distance [inst_point [[$iterm getInst] getName]] $point]
                if {$gap < $best_distance} {
                    set best [$net getName]
                    set best_distance $gap
                }
            }
        }
    }
    if {$best eq ""} { error "metal_eco: no $polarity net for $label" }
    puts [format "metal_eco: %s (%s) taken from %s, its driver %.1f um away" $label $polarity $best $best_distance]
    return $best
}

# Spare groups: every spare_gNNN_* cell is free until a function takes it
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_u\d+$} [$inst getName] -> group]} {
        dict set free [$inst getName] [list $group [[$inst getMaster] getName]]
    }
}
puts "metal_eco: [dict size $free] spare cells free at the start"

# Ways to build each function from the groups' cells: master stem and the
# pin each operand goes to, where 1 and 0 are the group's tie cells. The
# first way is preferred, a later one costs 10 um of distance.
set ways [dict create]
dict set ways nor2 {
    {NOR2x1 {A x B y}}
    {AOI21x1 {A1 x A2 1 B y}}
    {OAI22x1 {A1 x A2 y B1 1 B2 0}}
}
dict set ways nand2 {
    {NAND2x1 {A x B y}}
    {OAI22x1 {A1 x A2 0 B1 y B2 0}}
}
dict set ways or2 {
    {AO22x1 {A1 x A2 1 B1 y B2 1}}
    {AO32x1 {A1 x A2 1 A3 1 B1 y B2 1}}
}
dict set ways and2 {
    {AO22x1 {A1 x A2 y B1 0 B2 0}}
    {AO32x1 {A1 x A2 y A3 1 B1 0 B2 0}}
}
dict set ways ao22 {
    {AO22x1 {A1 a A2 b B1 c B2 d}}
    {AO32x1 {A1 a A2 b A3 1 B1 c B2 d}}
}
dict set ways and3 {{AO32x1 {A1 x A2 y A3 z B1 0 B2 0}}}
dict set ways xnor2 {{XNOR2x1 {A x B y}}}
dict set ways inv {{INVx2 {A x}}}
dict set ways buf {{BUFx4 {A x}}}
dict set ways flop {{SDFHx1 {D d CLK clock SE enable SI shift}}}

# Take the nearest free spare for a function
proc take_spare {kind point} {
    global ways free
    set best ""
    set best_cost 1e9
    set rank 0
    foreach way [dict get $ways $kind] {
        lassign $way stem map
        dict for {name entry} $free {
            lassign $entry group master
            if {![string match ${stem}_ASAP7_75t_* $master]} continue
            set cost [expr {[distance [inst_point $name] $point] + 10.0 * $rank}]
            if {$cost < $best_cost || ($cost == $best_cost && $name < [lindex $best 0])} {
                set best [list $name $map]
                set best_cost $cost
            }
        }
        incr rank
    }
    if {$best eq ""} { error "metal_eco: no free spare for $kind" }
    dict unset free [lindex $best 0]
    return $best
}

# Connect a pin to a net, which is made when it does not exist yet
proc join_net {inst_name pin net_name} {
    global block changed_nets
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set changed_nets [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed_nets $net_name 1
}

# Give the group's tie-high cell a net, once
proc group_high {group} {
    global block
    set name [format spare_g%03d_high $group]
    if {[$block findNet $name] eq "NULL"} {
        join_net [format spare_g%03d_tiehi $group] H $name
        lappend ::used_ties [list [format spare_g%03d_tiehi $group] $name]
    }
    return $name
}

# Build one function: take a spare near the point, or the one chosen, and
# wire its operands, the output onto the net named
set changed_nets [dict create]
set used [dict create]
set used_ties {}
proc build {label kind point operands output {chosen ""}} {
    global used ways
    if {$chosen eq ""} {
        lassign [take_spare $kind $point] name map
    } else {
        set name $chosen
        set map [lindex [dict get $ways $kind] 0 1]
    }
    set group [scan [lindex [split $name _] 1] g%d]
    set tie_low [format spare_g%03d_low $group]
    dict for {pin operand} $map {
        switch -- $operand {
            0 { set net $tie_low }
            1 { set net [group_high $group] }
            default { set net [dict get $operands $operand] }
        }
        if {$net ne $tie_low} { join_net $name $pin $net }
    }
    join_net $name [expr {$kind eq "flop" ? "QN" : "Y"}] $output
    dict set used $name $label
    puts [format "metal_eco: %s on %s (%s), %.1f um from its point" $label $name $kind [distance [inst_point $name] $point]]
    return $name
}

# Undecoded event: a return register holds an engine's last beat whose
# decoded bit (status bit 4 of the engine, TUSER bit 20) is 0. The last beat
# is taken from the release's own unload_done gate: a NOR on the return
# registers' outputs in the first trial loaded valid_q[0], which starts the
# egress macro's write data, and took 3.4 ps from that path.
set engine_points {}
for {set engine 0} {$engine < 4} {incr engine} {
    set valid [register "u_egress.valid_q\[$engine\]"]
    set last [register "u_egress.last_q\[$engine\]"]
    set decoded [register "u_egress.status_q\[[expr {8 * $engine + 4}]\]"]
    set point [centroid [list [inst_point $valid] [inst_point $last] [inst_point $decoded]]]
    lappend engine_points $point
    set not_decoded($engine) [pin_net $decoded QN]
    set done_not [nearest_tap unload_done_$engine complement $point]
    build unload_done_$engine inv $point [list x $done_not] eco_unload_done_$engine
}
build undecoded_pair_0 ao22 [centroid [lrange $engine_points 0 1]] \
    [list a eco_unload_done_0 b $not_decoded(0) c eco_unload_done_1 d $not_decoded(1)] eco_undecoded_pair_0
build undecoded_pair_1 ao22 [centroid [lrange $engine_points 2 3]] \
    [list a eco_unload_done_2 b $not_decoded(2) c eco_unload_done_3 d $not_decoded(3)] eco_undecoded_pair_1

# Repeat each pair's wire up the east side with spare buffers: from the
# engine 0 and 1 pair the AO22 alone gave 438 ps of slew at the event
# register in the first sign-off of this change (limit 320 ps)
proc repeat_wire {label net from to stops} {
    for {set stop 1} {$stop <= $stops} {incr stop} {
        set share [expr {($stop - 1.0) / $stops}]
        set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        build ${label}_repeater_$stop buf $point [list x $net] ${net}_$stop
        set net ${net}_$stop
    }
    return $net
}

# Count point: the north-east corner, above the return registers and east of
# the record registers, so that the event wire runs up the east side and the
# count bits run west along the north rows
set record_points {}
for {set bit 16} {$bit < 24} {incr bit} {
    set record($bit) [register "u_top_mbist.record_pick\[$bit\]"]
    lappend record_points [inst_point $record($bit)]
}
set count_point [list [lindex [centroid $engine_points] 0] [lindex [centroid $record_points] 1]]
puts [format "metal_eco: count point %.1f %.1f um" {*}$count_point]
set reset [nearest_tap reset equal $count_point]
set reset_low [nearest_tap reset complement $count_point]

# Take the nine flops first, so that each bit's gates gather round its flop
for {set bit 0} {$bit < 8} {incr bit} {
    set count_flop($bit) [lindex [take_spare flop $count_point] 0]
}
set event_flop [lindex [take_spare flop $count_point] 0]

# Clock each flop from the leaf net of the nearest register on clk, and take
# its scan enable from the same register; the scan input is spliced later
proc nearest_register {point} {
    global block
    set best ""
    set best_distance 1e9
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![regexp {^clknet_leaf_\d+_clk$} [$clock getName]]} continue
        set gap [distance [inst_point [$inst getName]] $point]
        if {$gap < $best_distance} {
            set best [$inst getName]
            set best_distance $gap
        }
    }
    return $best
}
proc flop_operands {flop d} {
    set neighbour [nearest_register [inst_point $flop]]
    puts "metal_eco: $flop clocked from [pin_net $neighbour CLK] beside $neighbour"
    list d $d clock [pin_net $neighbour CLK] enable [pin_net $neighbour SE] shift [format spare_g%03d_low [scan [lindex [split $flop _] 1] g%d]]
}

# Event register (undecoded_last), cleared by the reset
set event_point [inst_point $event_flop]
set pair_net(0) [repeat_wire undecoded_pair_0 eco_undecoded_pair_0 [centroid [lrange $engine_points 0 1]] $event_point 2]
set pair_net(1) [repeat_wire undecoded_pair_1 eco_undecoded_pair_1 [centroid [lrange $engine_points 2 3]] $event_point 1]
build undecoded_last_d ao22 $event_point \
    [list a $pair_net(0) b $reset_low c $pair_net(1) d $reset_low] eco_undecoded_last_d
build u_egress.undecoded_last flop $event_point [flop_operands $event_flop eco_undecoded_last_d] eco_undecoded_last_n $event_flop

# Saturation: every count bit at 1
foreach {pair low high} {01 0 1 23 2 3 45 4 5 67 6 7} {
    build count_ones_$pair nor2 [centroid [list [inst_point $count_flop($low)] [inst_point $count_flop($high)]]] \
        [list x eco_count_n_$low y eco_count_n_$high] eco_count_ones_$pair
}
build count_not_low_ones nand2 [inst_point $count_flop(2)] [list x eco_count_ones_01 y eco_count_ones_23] eco_count_not_low_ones
build count_not_high_ones nand2 [inst_point $count_flop(5)] [list x eco_count_ones_45 y eco_count_ones_67] eco_count_not_high_ones
build count_full nor2 $event_point [list x eco_count_not_low_ones y eco_count_not_high_ones] eco_count_full

# Hold of bit i (its toggle inverted): no event, the count full, or a 0 in
# a lower bit. The lower zeros are gathered in a prefix tree beside the
# flops, because a ripple through eight groups missed setup by 105 ps in the
# first trial of this stage.
build count_hold_0 or2 $event_point [list x eco_undecoded_last_n y eco_count_full] eco_count_hold_0
set zero(1) eco_count_n_0
foreach {name x y near} {
    2 eco_count_n_0 eco_count_n_1 1
    3 eco_count_zero_2 eco_count_n_2 2
    23 eco_count_n_2 eco_count_n_3 3
    4 eco_count_zero_2 eco_count_zero_23 3
    5 eco_count_zero_4 eco_count_n_4 4
    45 eco_count_n_4 eco_count_n_5 5
    6 eco_count_zero_4 eco_count_zero_45 5
    7 eco_count_zero_6 eco_count_n_6 6
} {
    build count_zero_$name or2 [inst_point $count_flop($near)] [list x $x y $y] eco_count_zero_$name
    if {[string length $name] == 1} { set zero($name) eco_count_zero_$name }
}
for {set bit 1} {$bit < 8} {incr bit} {
    build count_hold_$bit or2 [inst_point $count_flop($bit)] [list x eco_count_hold_0 y $zero($bit)] eco_count_hold_$bit
}

# Next state of bit i: the bit toggled unless held, 0 in reset
for {set bit 0} {$bit < 8} {incr bit} {
    set point [inst_point $count_flop($bit)]
    build count_keep_$bit xnor2 $point [list x eco_count_n_$bit y eco_count_hold_$bit] eco_count_keep_$bit
    build count_next_$bit nor2 $point [list x $reset y eco_count_keep_$bit] eco_count_next_$bit
    build "u_egress.undecoded_count\[$bit\]" flop $point [flop_operands $count_flop($bit) eco_count_next_$bit] eco_count_n_$bit $count_flop($bit)
}

# Copy each count bit for the record, so that the wire west stays off the count's own paths
for {set bit 0} {$bit < 8} {incr bit} {
    build count_copy_$bit buf [inst_point $count_flop($bit)] [list x eco_count_n_$bit] eco_count_copy_$bit
}

# Sticky status as the record source (read_source 4'd7), decoded beside the
# source register, whose one net of that function has its driver 200 um away
for {set bit 0} {$bit < 4} {incr bit} {
    set source($bit) [register "u_top_mbist.read_source\[$bit\]"]
    set source_not($bit) [pin_net $source($bit) QN]
}
set source_point [centroid [lmap bit {0 1 2 3} {inst_point $source($bit)}]]
build sticky_source_0 inv [inst_point $source(0)] [list x $source_not(0)] eco_sticky_source_0
build sticky_source_21 nor2 [centroid [list [inst_point $source(1)] [inst_point $source(2)]]] \
    [list x $source_not(1) y $source_not(2)] eco_sticky_source_21
build sticky_selected and3 $source_point \
    [list x eco_sticky_source_21 y eco_sticky_source_0 z $source_not(3)] eco_sticky_selected
build sticky_off inv [centroid $record_points] [list x eco_sticky_selected] eco_sticky_off

# Record bits 23:16: the count when the sticky status is the source. Every
# other source leaves these bits at 0 under sticky, so an OR is exact.
for {set bit 16} {$bit < 24} {incr bit} {
    set point [inst_point $record($bit)]
    set sticky_off eco_sticky_off
    set count_bit [expr {$bit - 16}]
    set old [pin_net $record($bit) D]
    build record_count_$bit nor2 $point [list x $sticky_off y eco_count_copy_$count_bit] eco_record_count_$bit
    build record_next_$bit or2 $point [list x $old y eco_record_count_$bit] eco_record_next_$bit
    join_net $record($bit) D eco_record_next_$bit
}

# IDCODE version 2: on capture with IDCODE, bit 28 reads 0 and bit 29 reads 1
set id28 [register "u_jtag_tap.dr_shift\[28\]"]
set id29 [register "u_jtag_tap.dr_shift\[29\]"]
set id_point [centroid [list [inst_point $id28] [inst_point $id29]]]
set capture_off [nearest_tap idcode_capture complement $id_point]
set old28 [pin_net $id28 D]
set old29 [pin_net $id29 D]
build idcode_bit_28 and2 [inst_point $id28] [list x $old28 y $capture_off] eco_idcode_next_28
build idcode_capture inv $id_point [list x $capture_off] eco_idcode_capture
build idcode_bit_29 or2 [inst_point $id29] [list x $old29 y eco_idcode_capture] eco_idcode_next_29
join_net $id28 D eco_idcode_next_28
join_net $id29 D eco_idcode_next_29

# Scan: splice the nine flops into the clk chain hop that adds the least
# wire, in the order of a nearest-neighbour walk from the count point
set chains [dict create]
set handle [open $::env(ECO_CHAINS)]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} { error "metal_eco: unparsed chain line: $line" }
    dict lappend chains $chain $name
}
close $handle
set new_flops [concat [lmap bit {0 1 2 3 4 5 6 7} {set count_flop($bit)}] [list $event_flop]]
set order {}
set point $count_point
set left $new_flops
while {[llength $left]} {
    set next [lindex [lsort -real -index 1 [lmap flop $left {list $flop [distance [inst_point $flop] $point]}]] 0 0]
    lappend order $next
    set point [inst_point $next]
    set left [lsearch -all -inline -not -exact $left $next]
}
set first_point [inst_point [lindex $order 0]]
set last_point [inst_point [lindex $order end]]
set best ""
set best_cost 1e9
dict for {chain flops} $chains {
    if {[string match u_jtag_tap.* [lindex $flops 0]] || [llength $flops] + [llength $order] > 400} continue
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set before_point [inst_point [lindex $flops $index]]
        set after_point [inst_point [lindex $flops [expr {$index + 1}]]]
        set cost [expr {[distance $before_point $first_point] + [distance $last_point $after_point] - [distance $before_point $after_point]}]
        if {$cost < $best_cost} {
            set best [list $chain $index]
            set best_cost $cost
        }
    }
}
lassign $best chain index
set flops [dict get $chains $chain]
set after [lindex $flops [expr {$index + 1}]]
set shift_net [pin_net $after SI]
foreach flop $order {
    join_net $flop SI $shift_net
    set shift_net [pin_net $flop QN]
}
join_net $after SI $shift_net
dict set chains $chain [linsert $flops [expr {$index + 1}] {*}$order]
puts [format "metal_eco: %d flops spliced into chain %d after %s, %.1f um of extra hop length; the chain holds %d flops" \
    [llength $order] $chain [lindex $flops $index] $best_cost [llength [dict get $chains $chain]]]
set handle [open $out_dir/scan_chains.txt w]
dict for {chain flops} $chains {
    foreach flop $flops { puts $handle "$chain $flop" }
}
close $handle

# Keep the used spares and their ties from later repair
dict for {name label} $used { [$block findInst $name] setDoNotTouch 1 }
foreach tie $used_ties { [$block findInst [lindex $tie 0]] setDoNotTouch 1 }
puts "metal_eco: [dict size $used] spares used, [llength $used_ties] tie-high cells joined, [dict size $changed_nets] nets changed"

# Take the wires off every changed net and route those nets again, in
# global and then in detailed routing, with vias kept off the FIFO macros'
# pin edges as in the release's own routing
dict for {name flag} $changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set violations $reports/metal_eco_drc.rpt
set pin_edge_blocks [block_macro_pin_edges $top_macros]
route_and_mend $violations 3 metal_eco
foreach obstruction $pin_edge_blocks { odb::dbObstruction_destroy $obstruction }
file delete $violations
detailed_route -check_only -output_drc $violations
set markers [count_markers $violations]
puts "metal_eco: router violations $markers"
check_report "detailed routing of the change without violations" [expr {$markers > 0}] "$markers violations, see $violations"
set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]
puts "metal_eco: antenna violations $antennas"
check_report "antenna check clean after the change" [expr {$antennas > 0}] "$antennas nets, see $reports/metal_eco_antenna.rpt"
check_placement -verbose
check_supplies

# Show that no cell was added, removed, resized or moved
set cell_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "metal_eco: cell $name was added"
        incr cell_changes
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "metal_eco: cell $name changed from [dict get $cells_before $name]"
        incr cell_changes
    }
}
incr cell_changes [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
check_report "no cell added, removed, resized or moved" [expr {$cell_changes != 0}] "$cell_changes cell changes"

# List the nets whose pins changed, and those whose wires the router changed
set connection_changes {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { lappend connection_changes $name }
}
set handle [open $reports/metal_eco_nets.txt w]
puts $handle "# Nets whose pins the metal-only change altered, written by flow/outrigger/metal_eco.tcl"
foreach name [lsort $connection_changes] { puts $handle $name }
close $handle
puts "metal_eco: [llength $connection_changes] nets with changed pins, listed in $reports/metal_eco_nets.txt"

# Write the used spares with every signal pin's net, for the spare check
proc write_used {path} {
    global block used used_ties
    set handle [open $path w]
    puts $handle "# Spares used by the metal-only change of release 1.2, written by flow/outrigger/metal_eco.tcl"
    puts $handle "# used INSTANCE MASTER FUNCTION PIN=NET ..."
    set rows [dict create]
    dict for {name label} $used { dict set rows $name $label }
    foreach tie $used_ties { dict set rows [lindex $tie 0] tie_high }
    foreach name [lsort [dict keys $rows]] {
        set inst [$block findInst $name]
        set wiring {}
        foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend wiring "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        puts $handle "used $name [[$inst getMaster] getName] [dict get $rows $name] [join $wiring]"
    }
    close $handle
}
write_used $out_dir/spares_used.txt
puts "metal_eco: wrote $out_dir/spares_used.txt"

# Time the change on extracted wires, with the slack of its own paths
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/metal_eco.spef
read_spef $out_dir/metal_eco.spef
report_stage_figures metal_eco
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
set over [regexp -all {VIOLATED} $electrical]
check_report "no slew or capacitance over its limit" [expr {$over > 0}] "$over pins, see $reports/metal_eco_electrical.rpt"
proc pin_slack {pin scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -to $pin -format end}
    if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} { return "unconstrained" }
    return $slack
}
set ends {}
foreach flop $new_flops { lappend ends $flop/D $flop/SI }
foreach bit {16 17 18 19 20 21 22 23} { lappend ends $record($bit)/D }
lappend ends $id28/D $id29/D $after/SI
foreach end $ends {
    set setup [pin_slack [get_pins $end] func_SS max]
    set hold [pin_slack [get_pins $end] func_FF min]
    set shift_hold [pin_slack [get_pins $end] scan_shift_FF min]
    puts "metal_eco: path into $end: setup $setup ps at SS, hold $hold ps at FF, shift hold $shift_hold ps at FF"
}

# Clock of each new flop: its insertion delay and the skew to the registers
# that it exchanges data with
set exchange [dict create]
foreach bit {0 1 2 3 4 5 6 7} {
    dict set exchange $count_flop($bit) [list $event_flop $record([expr {16 + $bit}])]
}
dict set exchange $event_flop [list [register "u_egress.valid_q\[3\]"] [register "u_egress.status_q\[28\]"] $count_flop(0)]
dict for {flop partners} $exchange {
    foreach scene {func_SS func_FF} {
        set own [scene_pin_latency [get_pins $flop/CLK] $scene clk]
        set skews {}
        foreach partner $partners {
            lappend skews "[format %.1f [expr {$own - [scene_pin_latency [get_pins $partner/CLK] $scene clk]}]] to $partner"
        }
        puts [format "metal_eco: clock of %s in %s: insertion %.1f ps, skew %s" [dict get $used $flop] $scene $own [join $skews {, }]]
    }
}

write_db $out_dir/metal_eco.odb
write_def $out_dir/metal_eco.def
check_stop
