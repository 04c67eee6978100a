# Top port loads and budgets

set async_inputs [get_ports {rst_n trst_n pmc_down_req pmc_rail_ok}]
set tck_inputs [get_ports {tms tdi scan_in[20]}]
set tck_outputs [get_ports {tdo scan_out[20]}]
set scan_inputs [get_ports -filter "name =~ scan_in* && name != scan_in\[20\]"]
set scan_outputs [get_ports -filter "name =~ scan_out* && name != scan_out\[20\]"]
set clk_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set clk_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast pmc_down_ack pmc_idle}]

# Load every output with a neighbour's input and its wire
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_tck [at_mean_arrival tck]

# Budget the stream ports, input from the channel interface and output to the buffer manager
set_input_delay {*}$outside_clk -max 330 $clk_inputs
set_input_delay {*}$outside_clk -min 0 $clk_inputs
set_output_delay {*}$outside_clk -max 420 $clk_outputs
set_output_delay {*}$outside_clk -min 0 $clk_outputs

# Budget the scan ports of the clk chains and the TAP's ports
set_input_delay {*}$outside_clk -max $scan_input_max $scan_inputs
set_input_delay {*}$outside_clk -min 0 $scan_inputs
set_output_delay {*}$outside_clk -max $scan_output_max $scan_outputs
set_output_delay {*}$outside_clk -min 0 $scan_outputs
set_input_delay {*}$outside_tck -max $tck_input_max $tck_inputs
set_input_delay {*}$outside_tck -min 0 $tck_inputs
set_output_delay {*}$outside_tck -max $tck_output_max $tck_outputs
set_output_delay {*}$outside_tck -min 0 $tck_outputs

# Bound the asynchronous inputs to their synchronizers. Each is sampled by
# two stages, so only the wire is bounded and no hold is checked. The input
# delay on clk only gives their paths a start clock; it counts from the clock
# edge, not the mean arrival, because the bound ignores clock latency.
set_input_delay -clock clk 0 $async_inputs
set_max_delay 500 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
