include = ["signoff/outrigger.limits.toml", "signoff/outrigger_power.toml"]
design = "design.json"

[vars]
engine_views = "build/ldpc_engine/final"

[files]
synth = "build/outrigger/synth/outrigger.v"
def = "build/outrigger/final/outrigger.def"
gds = "build/outrigger/final/outrigger.gds"

# Power and static IR drop over the workload's peak: from the first cycle in
# which all four engines decode to the last input beat, as the testbench prints
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Top chains are stitched after placement; the RTL ties their scan outputs low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
lef = "$engine_views/ldpc_engine.lef"
gds = "$engine_views/ldpc_engine.gds"
lib = { slow = "$engine_views/ldpc_engine_SS.lib", typical = "$engine_views/ldpc_engine_TT.lib", fast = "$engine_views/ldpc_engine_FF.lib" }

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

# Crossings between clk, tck and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pmc_down_req", "pmc_rail_ok"]
to = ["u_power_seq.u_pmc_sync.stage1"]
reason = "the power controller's request and rail status are asynchronous and pass a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_req", "u_jtag_tap.read_req", "u_top_mbist.bist_active", "u_top_mbist.done", "u_top_mbist.record_valid"]
reason = "the TAP's BIST and read requests and the clk side's busy, done and record acknowledge are levels or toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_port_reset_sync.stage1", "u_reset_sync.stage1"]
reason = "the block reset is asynchronous at the pin and synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_jtag_tap.u_trst_sync.stage1", "u_jtag_tap.u_trst_sync.stage2", "u_top_mbist.u_trst_sync.stage1"]
reason = "the TAP reset is asynchronous at the pin: it sets both stages of the TAP's synchronizer at once and is released through them on tck, and the clk side synchronizes it in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.read_sel"]
to = ["u_top_mbist.read_index"]
reason = "READ_SEL is held in the TAP while its toggle read_req passes the synchronizer, and the clk side loads it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_top_mbist.fail", "u_top_mbist.not_tested", "u_top_mbist.read_record", "u_top_mbist.refused"]
to = ["u_jtag_tap.dr_shift"]
reason = "the BIST status and the record are held static after done and record_valid, and the TAP captures them only once the synchronized done or record acknowledge is seen"

# BIST with the stuck cell in engine 0 alone, where only the engines' fail flag can set the status
[[extra_bench]]
top = "outrigger_tb"
files = ["tb/outrigger_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +stuck_addr=179 +stuck_bit=101 +stuck_value=1 +stuck_scope=u_engine0"]

# Code that no input of the top reaches
[[coverage.exclude]]
module = "eng_ctrl"
text = ["cfg_iter_limit_q == 4'd0 ? 4'd1"]
reason = "config_regs writes an iteration limit of 0 as 1, so no partition receives a limit of 0 from the top"

[[coverage.exclude]]
module = "power_seq"
text = ["default: begin"]
reason = "the state register holds one of the seven codes of its enumeration from reset on, and no input leads to the eighth"

[[coverage.exclude]]
module = "top_mbist"
text = ["default: begin"]
reason = "the session state holds one of its five codes from reset on, and no input leads to the other three"
