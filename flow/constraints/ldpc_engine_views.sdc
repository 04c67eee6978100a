# Engine partition, functional mode for timing views

set clk_period 833
set scan_input_max 580
set scan_output_max 690
set constraints [file dirname [info script]]
source $constraints/ldpc_engine_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave the drivers out, because the model would count the clock driver into every arc
source $constraints/ldpc_engine_ports.sdc
