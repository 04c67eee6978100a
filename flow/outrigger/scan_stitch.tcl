# Top scan chains

set chain_count 20
set chain_limit 400
set tap_chain 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the port that clocks a flop, through buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Collect the scan flops with their centres, by clock, the spare flops left out
set clk_flops {}
set tck_flops {}
set other_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port $inst] {
        clk { lappend clk_flops $flop }
        tck { lappend tck_flops $flop }
        default { lappend other_flops [$inst getName] }
    }
}
set total [llength $clk_flops]
set per_chain [expr {int(ceil(double($total) / $chain_count))}]
puts "scan: $total flops on clk, $per_chain per chain, [llength $tck_flops] on tck"
check_report "every scan flop clocked by clk or tck" [llength $other_flops] [join [lrange $other_flops 0 9] ", "]
check_report "chains within $chain_limit flops" \
    [expr {$per_chain > $chain_limit || [llength $tck_flops] > $chain_limit}] "$per_chain flops a chain"
check_stop

# Order flops from south to north, turning at each band of 2.7 um
set row_pitch [expr {round(2.7 * $dbu)}]
proc south_to_north {flops} {
    global row_pitch
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $row_pitch}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lmap item $ordered {lindex $item 0}
}

# Move a synchronizer's first stage off the end of a chain, because its output
# must feed nothing but the second stage once the chain reaches a port
proc first_stage {inst} {
    regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}
proc end_off_first_stage {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} break
    }
    if {$index < 0 || $index == $last} { return $chain }
    set keep [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $keep]
}

# Cut the die into strips from west to east, one chain each, so that every
# chain runs from the south edge and ends in the north by the scan outputs
set by_x [lsort -integer -index 1 $clk_flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [end_off_first_stage [south_to_north $strip]]
}

# Put the TAP's flops on one chain, the falling-edge flop last
set rising {}
set falling {}
foreach flop $tck_flops {
    if {[regexp {^SDFL} [[[lindex $flop 0] getMaster] getName]]} {
        lappend falling [lindex $flop 0]
    } else {
        lappend rising $flop
    }
}
check_report "one falling-edge flop on tck" [expr {[llength $falling] != 1}] "[llength $falling] found"
check_stop
lappend chains [end_off_first_stage [concat [south_to_north $rising] $falling]]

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

# Return the net of a port, making one where the port is unconnected
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_port_$name"]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set order_file [open $out_dir/scan_chains.txt w]
set freed {}
for {set chain 0} {$chain <= $tap_chain} {incr chain} {
    set source [port_net "scan_in\[$chain\]"]
    set flops [lindex $chains $chain]
    foreach inst $flops {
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
    set last [lindex $flops end]
    puts "scan: chain $chain has [llength $flops] flops, last [$last getName]"
    check_report "chain $chain ends off a synchronizer's first stage" [first_stage $last] [$last getName]
}
close $order_file
check_stop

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
puts "scan: $removed tie nets removed, chains written to $out_dir/scan_chains.txt"
