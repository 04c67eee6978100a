# Top, scan shift mode

set clk_period 10000
set tck_period 10000
set scan_input_max 2000
set scan_output_max 2000
set tck_input_max 2000
set tck_output_max 2000
set constraints [file dirname [info script]]
source $constraints/outrigger_clocks.sdc

# Shift the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/outrigger_drivers.sdc
source $constraints/outrigger_ports.sdc
