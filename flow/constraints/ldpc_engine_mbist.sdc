# Engine partition, memory BIST mode

set clk_period 833
set scan_input_max 580
set scan_output_max 690
set constraints [file dirname [info script]]
source $constraints/ldpc_engine_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Select the BIST side of every macro mux. The select is the edge register
# of bist_en, so the case value goes on that register's output, inverted
# where the flop has only QN.
foreach data_pin [get_fanout -from [get_ports bist_en] -endpoints_only] {
    foreach output [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "direction == output"] {
        set_case_analysis [expr {[get_property $output name] eq "QN" ? 0 : 1}] $output
    }
}

source $constraints/ldpc_engine_drivers.sdc
source $constraints/ldpc_engine_ports.sdc
