// Partition netlist cut off inside its port list
module ldpc_engine (bist_done,
    bist_en,
    clk
