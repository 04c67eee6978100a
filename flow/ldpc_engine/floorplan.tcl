# Engine partition floorplan

source flow/common/platform.tcl
source flow/common/checks.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

# Read the netlist and check its constraints
read_physical $macro
read_corner SS $macro
read_verilog $engine_dir/synth/ldpc_engine.v
link_design ldpc_engine
read_constraints_strict flow/constraints/ldpc_engine_func.sdc
check_constrained
check_stop

# Sum the synthesized cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the outline frozen at RTL freeze, sized then for 46% utilization
set utilization 0.46
set row_height 0.270
set site_width 0.054
set core_rows 373
set core_sites 1862
set core_use [expr {($cell_area + $macro_area) / ($core_rows * $row_height * $core_sites * $site_width)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %d rows x %d sites, %.1f%% used" \
    $cell_area $macro_area $core_rows $core_sites [expr {100.0 * $core_use}]]

# Leave room at the die edge for the pins
set margin 1.08
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Find the six macros by array and half, by the column store's macro index or by name
set macro_order {x_low x_high y_low y_high f_low f_high}
proc macro_role {name} {
    global macro_order
    set name [string map {\\ ""} $name]
    if {[regexp {g_macro\[([0-5])\]} $name -> index]} {
        return [lindex $macro_order $index]
    }
    if {![regexp {(?:^|[^a-z])(?:u_)?([xyf])(?:_array|_store|_mem)?(?:_(low|high))?(?:[^a-z]|$)} $name -> array half]} {
        return ""
    }
    if {$half eq ""} {
        if {[regexp {\[0\]} $name]} { set half low } elseif {[regexp {\[1\]} $name]} { set half high }
    }
    return ${array}_$half
}
foreach inst $macros {
    set role [macro_role [$inst getName]]
    if {$role eq "" || [info exists placed($role)]} {
        puts "floorplan: cannot tell the place of macro [$inst getName]"
        exit 1
    }
    set placed($role) $inst
}
if {[array size placed] != 6} {
    puts "floorplan: found [array size placed] of the six column store macros"
    exit 1
}

# Snap to the pitch that keeps macro pins on M4 and M5 tracks
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
set macro_width [expr {[[$placed(y_low) getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$placed(y_low) getMaster] getHeight] / double($dbu)}]
set x_pitch 0.432
set y_pitch 0.048

# Place the y and f pairs near the west edge, each behind a pin-access channel
set channel 8.64
set east_margin 8.64
set core_x0 $margin
set core_y0 $margin
set pair_y [snap [expr {$core_y0 + ($core_height - 2 * $macro_height) / 2}] $y_pitch]
set column(y) [snap [expr {$core_x0 + $channel}] $x_pitch]
set column(f) [snap [expr {$column(y) + $macro_width + $channel}] $x_pitch]
set column(x) [snap [expr {$core_x0 + $core_width - $east_margin - $macro_width}] $x_pitch]
foreach array {y f x} {
    place_macro -macro_name [$placed(${array}_low) getName] -location [list $column($array) $pair_y] -orientation R0 -exact
    place_macro -macro_name [$placed(${array}_high) getName] -location [list $column($array) [expr {$pair_y + $macro_height}]] -orientation R0 -exact
    puts [format "floorplan: %s pair at x %.3f, y %.3f" $array $column($array) $pair_y]
}
foreach inst $macros { $inst setPlacementStatus FIRM }
check_macros

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 1.08 -halo_width_y 1.08

# Place pins by interface, in bit order from south to north and west to east
proc bits {pattern} {
    set names [lmap port [get_ports $pattern] {get_name $port}]
    lsort -dictionary $names
}
proc spread {names side layer} {
    global die_width die_height margin
    set count [llength $names]
    if {!$count} return
    if {$side in {west east}} {
        set start [expr {$margin + 1.0}]
        set span [expr {$die_height - 2 * $margin - 2.0}]
    } else {
        set start [expr {$margin + 1.0}]
        set span [expr {$die_width - 2 * $margin - 2.0}]
    }
    set step [expr {$span / $count}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "floorplan: $count pins on the $side edge"
}
set lanes {}
foreach hard [bits ld_hard*] flag [bits ld_flag*] { lappend lanes $hard $flag }
set half [expr {[llength $lanes] / 2}]
set west [concat [bits rst_n] [bits ld_req] [bits ld_spec] [bits ld_valid] [bits ld_last] [bits ld_frame_err] [bits ld_tag*] \
    [lrange $lanes 0 [expr {$half - 1}]] [bits clk] [lrange $lanes $half end] \
    [bits cfg_weight*] [bits cfg_iter_limit*] [bits cfg_threshold*]]
set east [concat [bits ul_req] [bits ul_grant] [bits ul_valid] [bits ul_last] [bits ul_status*] [bits ul_tag*] \
    [bits ul_data*] [bits st_idle]]
set north [concat [bits bist_en] [bits bist_start] [bits bist_sel*] [bits bist_done] [bits bist_fail] [bits bist_log*]]

# Spread the scan outputs over the north edge, one above each chain's band
set scan_outputs [bits scan_out*]
set count [expr {[llength $north] + [llength $scan_outputs]}]
foreach name $scan_outputs index [lsearch -all $scan_outputs *] {
    set at [expr {int(($index + 0.5) * $count / [llength $scan_outputs])}]
    set north [linsert $north $at $name]
}
set south [concat [bits scan_en] [bits scan_mode] [bits scan_in*]]
spread $west west M4
spread $east east M4
spread $north north M5
spread $south south M5

# Check that every port got a pin
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
check_report "every port placed" $unplaced "$unplaced ports without a pin"
check_stop

# Save the floorplan
write_db $engine_dir/floorplan.odb
write_def $engine_dir/floorplan.def
