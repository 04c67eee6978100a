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
