# Engine partition, functional mode

set clk_period 833
set scan_input_max 580
set scan_output_max 690
set constraints [file dirname [info script]]
source $constraints/ldpc_engine_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ldpc_engine_drivers.sdc
source $constraints/ldpc_engine_ports.sdc
