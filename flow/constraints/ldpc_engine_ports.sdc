# Engine partition port loads and budgets

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set hop_inputs [get_ports -filter "direction == input && name != clk && name !~ scan_in*"]
set hop_outputs [get_ports -filter "direction == output && name !~ scan_out*"]

# Load every output with a top register or clamp input and its wire
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget each hop to a top register beside the partition
set_input_delay {*}$outside -max 140 $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max 140 $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# Budget the scan chains from the top's scan ports
set_input_delay {*}$outside -max $scan_input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
