# Engine partition clock tree

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/ldpc_engine/scenes.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

read_physical $macro
read_scene_libraries $macro
read_db $engine_dir/placed.odb
define_repair_scenes
set_wires
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

# Price clock wires on M5, where the trunks of the tree are routed
set_wire_rc -clock -layer M5
check_constrained
check_stop

# Take the macro clock pins off the clock net, because the tree builder
# would give the six macros a tree of their own that runs early
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "timing: [llength $macro_clock_pins] macro clock pins held off the tree"

# Build the tree to the clock pin slew limit at the slow corner, skew bounded.
# The limit goes on the clock paths of both modes, so that the nets above
# the leaves are held to it too.
set clock_slew_target 50
foreach mode $scene_modes {
    set_mode $mode
    set_max_transition -clock_path $clock_slew_target [get_clocks clk]
}
set_mode func
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew $clock_slew_target \
    -max_skew 25 \
    -apply_ndr none

# Hang each macro clock pin on a buffer of its own, placed at the nearest
# leaf buffer of the free-running tree and fed beside it, because a pin loads
# 25 fF, which no leaf can take. The walk from the clock port stops at the
# clock gates, so that no macro is clocked from a gated branch, and only leaf
# buffers at the depth that most of them have or deeper count, so that no
# macro is clocked from a branch near the root.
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
            if {[$sink isClocked]} { incr registers }
        }
        lassign [[$inst findITerm Y] getAvgXY] found x y
        if {$found && $registers} {
            lappend leaves [list $net $x $y $depth]
            dict incr depths $depth
        }
    }
}
set common_depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $depths] 0]
set leaves [lmap leaf $leaves { expr {[lindex $leaf 3] >= $common_depth ? $leaf : [continue]} }]
puts "timing: leaf buffers by depth $depths, macros fed at depth $common_depth or deeper"
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { $iterm getInst }]] {
    set box [$inst getBBox]
    set pin [[[$inst findITerm rclk] getMTerm] getBBox]
    set pin_x [expr {[$box xMin] - $dbu}]
    set pin_y [expr {[$box yMin] + [$pin yMin]}]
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
    foreach pin_name {rclk wclk} {
        [$inst findITerm $pin_name] connect $best
        incr index
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [string map {\\ ""} [$inst getName]]/$pin_name] \
            -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
            -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    }
    puts [format "timing: %s clocked from %s, %.1f um from the leaf buffer" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement

# Upsize the tree buffers that drive a pin over the target, in up to three
# rounds, then legalize. In run 23 one BUFx6f drove five leaf buffers over
# 80 um of wire, which left 61 ps at a leaf input.
set tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
    set swapped [upsize_clock_drivers $clock_slew_target $tree_sizes]
    puts "timing: tree round $round, $swapped buffers upsized"
    if {!$swapped} break
    detailed_placement
    estimate_parasitics -placement
}
report_clock_network built $clock_slew_target 0
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $engine_dir/reports/built_hold.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $engine_dir/reports/built_hold_paths.rpt

# Keep more hold in hand at the macro inputs, which have a typical view only
foreach mode $scene_modes {
    set_mode $mode
    set_clock_uncertainty -hold 25 [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "name == rclk || name == wclk"]
}
set_mode func

# Repair setup, then hold at both corners and in both modes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_supplies
check_port_buffers {clk}

# Report the tree and timing after repair
report_stage_figures cts
report_clock_network cts 60 1
report_cts -out_file $engine_dir/reports/cts_tree.rpt
check_stop

write_db $engine_dir/cts.odb
write_def $engine_dir/cts.def
