include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/synth/ldpc_engine.v"
def = "build/ldpc_engine/final/ldpc_engine.def"
gds = "build/ldpc_engine/final/ldpc_engine.gds"

# Power and static IR drop over the workload's peak: from the first cycle in
# which all four engines decode to the last input beat, as the testbench prints
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Scan chains are stitched after placement; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan_mode stands in the port list of every level, but the partition's clock
# gates take scan_en alone
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition needs no scan mode of its own; the port keeps the test interface alike at both levels"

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

# BIST with the stuck cell in engine 0 alone, the instance that the partition's mutants change, so that
# only its fail flag can set the status
[[extra_bench]]
top = "outrigger_tb"
files = [
  "rtl/common/sync_2ff.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/reset_sync_async.sv",
  "rtl/common/iso_clamp.sv",
  "rtl/common/sram_1p_256x128.sv",
  "rtl/top/power_seq.sv",
  "rtl/top/jtag_tap.sv",
  "rtl/top/march_seq.sv",
  "rtl/top/march_log.sv",
  "rtl/top/top_mbist.sv",
  "rtl/top/axis_ingress.sv",
  "rtl/top/dispatch.sv",
  "rtl/top/config_regs.sv",
  "rtl/top/egress.sv",
  "rtl/top/engine_edge.sv",
  "rtl/top/outrigger.sv",
  "tb/outrigger_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +stuck_addr=179 +stuck_bit=101 +stuck_value=1 +stuck_scope=u_engine0"]

# Code that no input of the bench reaches
[[coverage.exclude]]
module = "eng_ctrl"
text = ["cfg_iter_limit_q == 4'd0 ? 4'd1"]
reason = "the bench drives the partition through the top, whose config_regs writes an iteration limit of 0 as 1"
