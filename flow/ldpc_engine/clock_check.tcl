# Engine partition clock network of one corner

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/clock_report.tcl
source flow/ldpc_engine/scenes.tcl
set engine_dir $::env(ENGINE_DIR)
set corner $::env(VIEW_CORNER)
set macro fakeregfile_128x64
set final $engine_dir/final
set modes {func scan_shift mbist}
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set_thread_count $::env(THREADS)

# Read the corner, its parasitics and every mode's constraints
read_physical $macro
read_corner $corner $macro
read_db $engine_dir/route.odb
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode flow/constraints/ldpc_engine_$mode.sdc
}
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_files $corner $macro]
}
read_spef $final/ldpc_engine_$corner.spef

# Measure slew at every pin of the tree, insertion and skew in each mode
set failures [report_clock_network clock_$corner $slew_limit 1]
puts "timing: clock check at $corner against $slew_limit ps, $failures scene(s) failed"
check_stop
