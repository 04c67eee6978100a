# Engine partition, functional mode with a port name that matches nothing

source flow/constraints/ldpc_engine_func.sdc
set_false_path -from [get_ports no_such_port]
