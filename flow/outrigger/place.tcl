# Top placement

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/outrigger/settings.tcl
set out_dir $::env(OUTRIGGER_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_corner SS $top_macros
read_liberty $::env(ENGINE_LIB)
read_db $out_dir/spares.odb
read_constraints_strict $::env(SDC)
check_stop
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*}

# Place globally, with the regions beside the partitions held, then stitch the chains by location
global_placement -timing_driven -routability_driven -density $place_density
source flow/outrigger/scan_stitch.tcl

# Put a buffer at the pin of every port but the clocks, the stitched scan
# outputs included, and keep them from repair, because the sign-off wants a
# buffer between every switching port and its logic (50 bare ports in run 8)
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in {clk tck} || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [sta::find_net [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_ports $name] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
    lappend port_buffers [get_full_name $buffer]
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers, kept from repair"
check_port_buffers {clk tck}
check_stop
write_db $out_dir/global.odb
write_def $out_dir/global.def

# Repair slew and fanout, then legalize
# The scan ports are held by case analysis in the functional mode, and repair leaves
# such nets alone unless told. Timed global placement already gives scan_en a buffer
# tree, and the check below stops the flow where no step did.
estimate_parasitics -placement
repair_design -case_ports
set scan_enable_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins after repair"
check_report "scan_en buffered" [expr {$scan_enable_loads > 64}] "$scan_enable_loads loads on the port's net"
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out_dir/legal.odb
write_def $out_dir/legal.def

# Report timing before and after setup repair at the slow corner
proc report_stage {stage} {
    global reports
    estimate_parasitics -placement
    report_worst_slack -max > $reports/${stage}_wns.rpt
    report_tns > $reports/${stage}_tns.rpt
    report_worst_slack -min > $reports/${stage}_whs.rpt
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_paths.rpt
    report_checks -path_delay max -format end -group_path_count 200 -endpoint_path_count 1 > $reports/${stage}_setup_ends.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
    report_design_area > $reports/${stage}_area.rpt
    foreach report {wns tns whs area} {
        puts "place: $stage [string trim [exec cat $reports/${stage}_$report.rpt]]"
    }
}
report_stage legal

# Repair setup and legalize again
# Logic is not remapped, because the UPF names the clamp gates as the isolation
# cells. Marking them dont_touch instead left their long output wires unbuffered.
repair_timing -setup -skip_remap
detailed_placement
check_placement -verbose
report_stage placed

# Count cells by threshold, because SLVT is limited to a share of the cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "place: cells by threshold LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# Read the congestion from a global route of the placed cells
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
write_guides $out_dir/route.guide

# Count the clamp gates, which must all stay under their own names
set clamp_cells [get_cells -quiet {u_clamp* u_scan_clamp*}]
puts "place: [llength $clamp_cells] clamp cells"
check_report "every clamp gate kept" [expr {[llength $clamp_cells] != 4 * (232 + 1) + 4 * (12 + 1)}] \
    "[llength $clamp_cells] cells under u_clamp* and u_scan_clamp*"

# Stop on a failed target once the results are written
check_stop
