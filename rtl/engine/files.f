rtl/common/ldpc_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sram_2p_128x64.sv
rtl/engine/rotator.sv
rtl/engine/scorer.sv
rtl/engine/shift_rom.sv
rtl/engine/syndrome.sv
rtl/engine/col_store.sv
rtl/engine/eng_mbist.sv
rtl/engine/eng_ctrl.sv
rtl/engine/ldpc_engine.sv
