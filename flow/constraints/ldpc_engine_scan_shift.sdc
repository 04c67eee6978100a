# Engine partition, scan shift mode

set clk_period 10000
set scan_input_max 2250
set scan_output_max 2300
set constraints [file dirname [info script]]
source $constraints/ldpc_engine_clocks.sdc

# Shift the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/ldpc_engine_drivers.sdc
source $constraints/ldpc_engine_ports.sdc
