include = "signoff/outrigger.limits.toml"
design = "design.json"

[files]
synth = "build/outrigger/synth.v"
def = "build/outrigger/final.def"
gds = "build/outrigger/final.gds"

# Ingress FIFO
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

# Egress FIFO and column store
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Engine partition, hardened once and placed four times
[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/ldpc_engine.lef"
gds = "build/ldpc_engine/ldpc_engine.gds"
lib = { slow = "build/ldpc_engine/ldpc_engine_slow.lib", typical = "build/ldpc_engine/ldpc_engine_typical.lib", fast = "build/ldpc_engine/ldpc_engine_fast.lib" }

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["flow/constraints/outrigger_func.sdc"]

[[mode]]
name = "engines_off"
sdc = ["flow/constraints/outrigger_engines_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/outrigger_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/outrigger_mbist.sdc"]

# Scan shift budgets, drivers and loads (derived in the constraints document)
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdi"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdo"
modes = ["scan_shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
