# Engine partition, functional mode at 780 ps

set clk_period 780
set scan_input_max 580
set scan_output_max 690
set constraints flow/constraints
source $constraints/ldpc_engine_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ldpc_engine_drivers.sdc
source $constraints/ldpc_engine_ports.sdc
