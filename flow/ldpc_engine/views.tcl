# Engine partition abstract and timing view of one corner

source flow/common/platform.tcl
set engine_dir $::env(ENGINE_DIR)
set corner $::env(VIEW_CORNER)
set macro fakeregfile_128x64
set names {SS slow FF fast TT typical}

# Read one corner only, because a second corner would lend its clock-to-output to the first
read_physical $macro
read_corner $corner $macro
read_db $engine_dir/placed.odb
read_sdc flow/constraints/ldpc_engine_views.sdc
set_wires
estimate_parasitics -placement

# Write the timing view, and the abstract once
set view $engine_dir/ldpc_engine_[dict get $names $corner].lib
write_timing_model -library_name ldpc_engine_[dict get $names $corner] $view
puts "views: wrote $view"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $engine_dir/ldpc_engine.lef
    puts "views: wrote $engine_dir/ldpc_engine.lef"
}
