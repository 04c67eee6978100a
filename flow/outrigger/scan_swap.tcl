# Top scan flops

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/outrigger/settings.tcl
set out_dir $::env(OUTRIGGER_DIR)

# Read the floorplan
read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the net of the scan enable port
set scan_enable [[$block findBTerm scan_en] getNet]
check_report "scan_en has a net" [expr {$scan_enable eq "NULL"}] "scan_en is unconnected"
check_stop

# Swap every flop for its scan twin, keeping its name, nets, place and region
# The TAP's reset synchronizer keeps its two flops with asynchronous set and
# clear, which have no scan twin, because trst_n must reset the TAP without tck.
set swapped 0
set grouped 0
set without_twin {}
set trst_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFASRHQNx1_} $name] && [regexp {^u_jtag_tap\.u_trst_sync\.stage[12]$} [$inst getName]]} {
        lappend trst_flops [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
        if {[regexp {^DFF} $name]} { lappend without_twin [$inst getName] }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        lappend without_twin [$inst getName]
        continue
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set pins {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend pins $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    if {$status ne "NONE"} { $scan_flop setPlacementStatus $status }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
        incr grouped
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $grouped of them kept in their regions"
puts "scan: [llength $trst_flops] flops of the TAP's reset synchronizer kept without scan: [join $trst_flops {, }]"
check_report "TAP reset synchronizer of two flops" [expr {[llength $trst_flops] != 2}] "[llength $trst_flops] found"
check_report "every flop has a scan twin" [llength $without_twin] [join [lrange $without_twin 0 9] ", "]
check_report "flops found" [expr {$swapped == 0}] "no flop in the netlist"
check_stop

# Save the design with its scan flops
write_db $out_dir/scan.odb
write_def $out_dir/scan.def
