# Engine partition, functional mode with 20 ps of hold uncertainty

source flow/constraints/ldpc_engine_func.sdc
set_clock_uncertainty -hold 20 [get_clocks clk]
