rtl/common/ldpc_pkg.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/reset_sync_async.sv
rtl/common/iso_clamp.sv
rtl/common/clock_gate.sv
rtl/common/sram_1p_256x128.sv
rtl/common/sram_2p_128x64.sv
rtl/engine/rotator.sv
rtl/engine/scorer.sv
rtl/engine/shift_rom.sv
rtl/engine/syndrome.sv
rtl/engine/col_store.sv
rtl/engine/eng_mbist.sv
rtl/engine/eng_ctrl.sv
rtl/engine/ldpc_engine.sv
rtl/top/power_seq.sv
rtl/top/jtag_tap.sv
rtl/top/march_seq.sv
rtl/top/march_log.sv
rtl/top/top_mbist.sv
rtl/top/axis_ingress.sv
rtl/top/dispatch.sv
rtl/top/config_regs.sv
rtl/top/egress.sv
rtl/top/engine_edge.sv
rtl/top/outrigger.sv
