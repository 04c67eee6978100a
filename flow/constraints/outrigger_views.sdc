# Top, functional mode for timing views

set clk_period 833
set tck_period 20000
set scan_input_max 330
set scan_output_max 420
set tck_input_max 4000
set tck_output_max 4000
set constraints [file dirname [info script]]
source $constraints/outrigger_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Leave the drivers out, because the model would count the clock driver into every arc
source $constraints/outrigger_ports.sdc

source $constraints/outrigger_scan_ports.sdc
