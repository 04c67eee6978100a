# Engine partition, functional mode without output budgets

set clk_period 833
set constraints flow/constraints
source $constraints/ldpc_engine_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ldpc_engine_drivers.sdc
set_load 5 [all_outputs]

# Budget the inputs only
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input && name != clk"]
set_input_delay {*}$outside -max 140 $inputs
set_input_delay {*}$outside -min 0 $inputs
