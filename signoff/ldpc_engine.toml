include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/synth/ldpc_engine.v"
def = "build/ldpc_engine/final.def"
gds = "build/ldpc_engine/ldpc_engine.gds"

# Column store
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Top-level macros that the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/ldpc_engine_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/ldpc_engine_mbist.sdc"]

# Port budgets, drivers and loads (derived in the constraints document)
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 2.3]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.14]
output_ns = [0.0, 0.14]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
