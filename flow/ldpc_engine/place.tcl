# Engine partition placement

source flow/common/platform.tcl
source flow/common/checks.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

# Read the design with its grid
read_physical $macro
read_corner SS $macro
read_db $engine_dir/pdn.odb
read_constraints_strict flow/constraints/ldpc_engine_func.sdc
set_wires

# Bar cells without a scan twin and the small cells, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC*}

# Place globally, timing driven
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
source flow/ldpc_engine/scan_stitch.tcl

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
check_stop

# Report placed timing
source flow/ldpc_engine/report_stages.tcl

# Save the placed design, then stop on a failed target
write_db $engine_dir/placed.odb
write_def $engine_dir/placed.def
write_verilog $engine_dir/placed.v
check_stop
