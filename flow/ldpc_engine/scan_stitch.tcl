# Engine partition scan chains

set chain_count 12
set chain_limit 400
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their centres, the spare flops left out
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
set per_chain [expr {int(ceil(double($total) / $chain_count))}]
puts "scan: $total scan flops, $per_chain per chain"
check_report "chains within $chain_limit flops" [expr {$per_chain > $chain_limit}] "$per_chain flops a chain"

# Cut the die into bands from west to east, one chain each
set by_x [lsort -integer -index 1 $flops]
set row_pitch [expr {round(2.7 * $dbu)}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Order the band from south to north, turning at each row of 2.7 um
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {$y / $row_pitch}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lappend chains [lmap item $ordered {lindex $item 0}]
}

# Return the net of an output pin, making one where the pin is unconnected
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set order_file [open $engine_dir/scan_chains.txt w]
set freed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $chains $chain] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [output_net $inst QN]
        puts $order_file "$chain [$inst getName]"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL"} { lappend freed $old }
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $order_file

# Remove the ties that held the scan outputs low
set removed 0
foreach net [lsort -unique $freed] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
    incr removed
}
puts "scan: $removed tie nets removed"
