# Engine partition placement

source flow/common/platform.tcl
source flow/common/checks.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

# Read the design with its grid
read_physical $macro
read_corner SS $macro
read_db $engine_dir/spares.odb
read_constraints_strict flow/constraints/ldpc_engine_func.sdc
set_wires

# Bar cells without a scan twin and the small cells, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

# Place globally, timing driven
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
source flow/ldpc_engine/scan_stitch.tcl

# Put a buffer at the pin of every port but the clock, the scan outputs
# included now that they are stitched. Mark the buffers dont_touch, because
# setup repair removes port buffers again to win a few picoseconds. Outputs
# get a fast SLVT buffer, because the scan outputs leave from late leaves of
# the tree into a 690 ps budget, and an RVT buffer there missed by 13 ps.
set input_buffer_cell BUFx4_ASAP7_75t_R
set output_buffer_cell BUFx6f_ASAP7_75t_SL
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name eq "clk" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $input_buffer_cell -net [sta::find_net [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $output_buffer_cell -load_pins [get_ports $name] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
    lappend port_buffers [get_full_name $buffer]
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers, kept from repair"
check_port_buffers {clk}

# Check the placed design before repair
estimate_parasitics -placement
check_constrained
check_macros
check_supplies
check_stop
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer long nets and the scan enable, then repair setup
repair_design
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
check_supplies
check_port_buffers {clk}
check_stop

# Report placed timing
source flow/ldpc_engine/report_stages.tcl

# Save the placed design, then stop on a failed target
write_db $engine_dir/placed.odb
write_def $engine_dir/placed.def
write_verilog $engine_dir/placed.v
check_stop
