# Top, engines off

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

# Force the isolation on at the clamps' control inverters, so that no path
# from a partition passes the clamps
set_case_analysis 1 [get_pins -of_objects [get_cells -regexp {u_(scan_)?clamp[0-3]\.u_pass}] -filter "name == A"]

source $constraints/outrigger_drivers.sdc
source $constraints/outrigger_ports.sdc

source $constraints/outrigger_scan_ports.sdc
