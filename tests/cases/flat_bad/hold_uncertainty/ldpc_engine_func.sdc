# Engine partition, functional mode with 60 ps of hold uncertainty

source flow/constraints/ldpc_engine_func.sdc
set_clock_uncertainty -hold 60 [get_clocks clk]
