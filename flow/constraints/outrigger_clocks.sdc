# Top clocks, derates and crossings

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# Apply 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the FIFO macros to 10%, because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Bound the crossings between clk and tck to one clk period. Every crossing
# ends on a synchronizer or on data that is held static while it is read,
# so only the wire is bounded and hold between the unrelated clocks is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Give the BIST record selection four cycles into its capture at count 10 of
# a read, so every source must hold over the four cycles before it. The read
# index and its decode are registered by count 1. The sticky counts change in
# any cycle, so the record takes a copy made as the read starts. An engine's
# log arrives four registers after the selection, in count 5, and the power
# sequencer neither closes nor opens the clamps while a read is in progress.
# The top's logs change only while BIST runs: a read that starts then gives
# 0, and a session launch waits for a read to end. The assertions
# a_record_stable and launch_outside_read in top_mbist check these.
set record_pick [get_pins -of_objects [get_cells -regexp {u_top_mbist\.record_pick.*}] -filter "name == D"]
set_multicycle_path -setup 4 -to $record_pick
set_multicycle_path -hold 3 -to $record_pick

# Give the BIST select into the FIFO macros two cycles. bist_run changes only
# in a cycle in which neither the March nor the FIFO enables a macro, so each
# macro samples its other pins only once the select has settled. The
# assertions a_idle_at_bist_switch in axis_ingress and egress check it.
set bist_select [get_cells -regexp {u_top_mbist\.bist_run.*}]
set fifo_macros [get_cells -regexp {u_ingress\..*u_macro|u_egress\..*u_macro}]
set fifo_macro_inputs [get_pins -of_objects $fifo_macros -filter "direction == input"]
set_multicycle_path -setup 2 -from $bist_select -to $fifo_macro_inputs
set_multicycle_path -hold 1 -from $bist_select -to $fifo_macro_inputs
