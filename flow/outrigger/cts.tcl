# Top clock tree

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/scenes.tcl
set out_dir $::env(OUTRIGGER_DIR)
# Point the common clock report, which writes under engine_dir, at the top
set engine_dir $out_dir
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_scene_libraries $top_macros
read_db $out_dir/placed.odb
define_repair_scenes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*}

# Price the leaf clock wires on M5, a layer of the tree, in place of the
# platform's far higher default; the tree prices its trunks by their own layers
set_wire_rc -clock -layer M5
check_constrained
check_stop

# Take the FIFO macros' clock pins off the clock net, because the tree
# builder would put them on the partitions' early macro tree. The
# partitions' clock pins stay on, so that the tree balances each as a sink
# with the insertion delay of its timing model.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $top_macros} continue
    foreach pin_name {clk rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "timing: [llength $macro_clock_pins] FIFO macro clock pins held off the tree"
check_report "FIFO macro clock pins found" [expr {[llength $macro_clock_pins] != 8}] "[llength $macro_clock_pins] of 8"
check_stop

# Release the register regions, since their cells are placed and the tree
# builder and the legalizer keep every new cell out of a region. In run 11
# the leaf buffers of the test strip north of engine 3 stood at the strip's
# ends and drove 50 um wires (78.7 ps of clock slew after the build).
set released [llength [$block getRegions]]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "timing: released $released register regions for the clock tree and repair buffers"

# Build both trees to the clock pin slew limit at the slow corner, skew
# bounded. The builder buffers each wire longer than the branch limit itself,
# so that those buffers are balanced: added after the build in run 12, six of
# them took the skew from 8 to 32 ps.
set branch_limit 80.0
set clock_slew_target 50
foreach mode $scene_modes {
    set_mode $mode
    set_max_transition -clock_path $clock_slew_target [get_clocks {clk tck}]
}
set_mode func
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -distance_between_buffers $branch_limit \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -no_inverters \
    -max_slew $clock_slew_target \
    -max_skew 25 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr none

# Hang each FIFO macro clock pin on a buffer of its own at the nearest leaf
# buffer of the register tree, fed from that leaf's input net, because a pin
# loads 25 fF. Only leaves at most one level above the depth that most of
# them have count, so that no macro is clocked from a branch near the root.
set leaves {}
set depths {}
set nets [list [list [[$block findBTerm clk] getNet] 1]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend nets [list $output [expr {$depth + 1}]]
        set registers 0
        foreach sink [$output getITerms] {
            if {[$sink isClocked] && ![[[$sink getInst] getMaster] isBlock]} { incr registers }
        }
        lassign [[$inst findITerm Y] getAvgXY] found x y
        if {$found && $registers} {
            lappend leaves [list $net $x $y $depth]
            dict incr depths $depth
        }
    }
}
set common_depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $depths] 0]
set leaves [lmap leaf $leaves { expr {[lindex $leaf 3] >= $common_depth - 1 ? $leaf : [continue]} }]
puts "timing: leaf buffers by depth $depths, macros fed at depth [expr {$common_depth - 1}] or deeper"
set index 0
foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net x y depth
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set buffer_x $x
            set buffer_y $y
        }
    }
    set pin_name [[$iterm getMTerm] getName]
    $iterm connect $best
    incr index
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [string map {\\ ""} [$inst getName]]/$pin_name] \
        -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
        -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts [format "timing: %s/%s clocked from %s, %.1f um from the leaf buffer" [$inst getName] $pin_name [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_repair_constraints
hold_macro_margin $top_macros 25
estimate_parasitics -placement
report_clock_network built $clock_slew_target 0
report_partition_balance built 30 0
report_stage_figures built

# Delay the partitions' clock pins where they run early
delay_partition_clocks func_SS 20.0 placement
detailed_placement
estimate_parasitics -placement
report_partition_balance delayed 30 0

# Mend clock slew to 45 ps at the slow corner, 5 ps under the tree's target,
# because the routed wires of run 7 read up to 11 ps more than the estimate
# here (61.1 ps at clkbuf_leaf_38_clk/A against the final check's 60 ps)
set clock_repair_slew 45

# Upsize the driver of each tree buffer or register whose clock slew is over
# that value at the slow corner, because the tree leaves a few long branches
# to the strips north of the partitions on a small driver
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
    set upsized 0
    foreach item [concat [clock_network clk] [clock_network tck]] {
        lassign $item pin kind
        if {$kind ni {buffer register} || [get_property $pin direction] ne "input"} continue
        if {[scene_pin_slew $pin func_SS] <= $clock_repair_slew} continue
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver_pin]} continue
        set driver [get_cells -of_objects $driver_pin]
        set size [lsearch -exact $clock_sizes [get_property $driver ref_name]]
        if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
        replace_cell $driver [lindex $clock_sizes [expr {$size + 1}]]
        puts "timing: round $round upsized [get_full_name $driver] to [lindex $clock_sizes [expr {$size + 1}]] for [get_full_name $pin]"
        incr upsized
    }
    if {!$upsized} break
    detailed_placement
    estimate_parasitics -placement
}

# Buffer each long branch of the trees halfway, because the routed wire of
# a branch over 80 um reads far more slew than its estimate: in run 8 a
# branch of 123 um on M6 across the north region gave 68.1 ps at
# clkbuf_leaf_110_clk/A, where the estimate had kept it under 45 ps
set branch_count 0
foreach item [concat [clock_network clk] [clock_network tck]] {
    lassign $item pin kind
    if {$kind ne "buffer" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver_pins]} continue
    lassign [[$block findITerm [get_full_name $driver_pins]] getAvgXY] found driver_x driver_y
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found load_x load_y
    set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
    if {$length <= $branch_limit} continue
    set location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $pin] -location $location \
        -buffer_name clkbranch -net_name clkbranch
    puts [format "timing: buffered the %.1f um branch to %s at %.1f %.1f" $length [get_full_name $pin] {*}$location]
    incr branch_count
}
if {$branch_count} {
    detailed_placement
    estimate_parasitics -placement
}

# Split each leaf whose registers still see more than the target, because
# upsizing does not help where the leaf wire itself is too long: the half of
# its loads farthest from the driver get a buffer of their own, for up to
# three rounds
for {set round 1} {$round <= 3} {incr round} {
    set split_count 0
    array unset split_done
    foreach item [concat [clock_network clk] [clock_network tck]] {
        lassign $item pin kind
        if {$kind ne "register" || [scene_pin_slew $pin func_SS] <= $clock_repair_slew} continue
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[info exists split_done($net_name)]} continue
        set split_done($net_name) 1
        set driver [$block findITerm [get_full_name [get_pins -of_objects $net -filter "direction == output"]]]
        lassign [$driver getAvgXY] found driver_x driver_y
        set keyed {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[$block findITerm [get_full_name $load]] getAvgXY] found x y
            lappend keyed [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
        set far [lrange [lsort -real -index 1 $keyed] [expr {[llength $keyed] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach load $far {
            set sum_x [expr {$sum_x + [lindex $load 2]}]
            set sum_y [expr {$sum_y + [lindex $load 3]}]
        }
        set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $far {lindex $load 0}] \
            -location $location -buffer_name clksplit -net_name clksplit
        puts [format "timing: round %d split %s, %d of %d loads to a buffer at %.1f %.1f" $round $net_name [llength $far] [llength $keyed] {*}$location]
        incr split_count
    }
    if {!$split_count} break
    detailed_placement
    estimate_parasitics -placement
}

# Buffer scan_en again, since the tree moved its loads
repair_design -case_ports
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "timing: scan_en drives $scan_enable_loads pins after repair"
check_report "scan_en buffered" [expr {$scan_enable_loads > 64}] "$scan_enable_loads loads on the port's net"

# Repair setup, then hold at both corners and in both modes. Logic is not
# remapped, because the UPF names the clamp gates as the isolation cells.
repair_timing -setup -setup_margin 5 -skip_remap
repair_timing -hold -hold_margin 6 -skip_remap
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_supplies

# Count the clamp gates, which must all stay under their own names
set clamp_cells [get_cells -quiet {u_clamp* u_scan_clamp*}]
check_report "every clamp gate kept" [expr {[llength $clamp_cells] != 4 * (232 + 1) + 4 * (12 + 1)}] \
    "[llength $clamp_cells] cells under u_clamp* and u_scan_clamp*"

# Report the trees and timing after repair
report_stage_figures cts
report_clock_network cts 60 1
report_clock_network cts_tck 60 1 30.0 tck
report_partition_balance cts 30 1
report_macro_balance cts $top_macros
report_cts -out_file $out_dir/reports/cts_tree.rpt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
check_stop
