# Engine partition netlist for the equivalence proof

source flow/common/platform.tcl
set engine_dir $::env(ENGINE_DIR)
read_physical fakeregfile_128x64
read_db $engine_dir/placed.odb
set block [ord::get_db_block]

# Take the scan outputs off a copy, since the RTL ties them low until stitching
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    odb::dbBTerm_destroy $bterm
    incr removed
}
puts "proof: $removed scan outputs taken off the netlist for the proof"

# Leave out taps, which carry no logic
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
write_verilog $engine_dir/proof/in/netlist.v
