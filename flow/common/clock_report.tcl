# Clock network slew, insertion and skew

# List the masters that are blocks, such as the macros
proc block_masters {} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] { if {[$master isBlock]} { lappend blocks [$master getName] } }
    }
    return $blocks
}

# Walk the clock network from its port and return {pin kind} pairs, where a
# kind is buffer, gate, register, macro or gated_macro (a macro behind a clock gate)
proc clock_network {port} {
    set blocks [block_masters]
    set found {}
    set nets [list [list [get_nets -of_objects [get_ports $port]] 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net gated
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set passes [lsearch -exact [lmap out $outputs { sta::is_clock $out }] 1]
            if {[get_property $cell ref_name] in $blocks} {
                lappend found [list $pin [expr {$gated ? "gated_macro" : "macro"}]]
            } elseif {$passes >= 0} {
                set kind [expr {[string match ICG* [get_property $cell ref_name]] ? "gate" : "buffer"}]
                lappend found [list $pin $kind]
                foreach out $outputs { lappend nets [list [get_nets -of_objects $out] [expr {$gated || $kind eq "gate"}]] }
            } elseif {[get_property $pin is_register_clock]} {
                lappend found [list $pin register]
            }
        }
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
            lappend found [list $pin buffer]
        }
    }
    return $found
}

# Return the greatest slew at a pin in one scene
proc scene_pin_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
    if {![llength $values]} { error "no slew reported at [get_full_name $pin] in scene $scene" }
    set worst 0
    foreach {match late} $values { set worst [expr {max($worst, $late)}] }
    return $worst
}

# Return the clock latency at a register clock pin in one scene, midway between early and late
proc scene_pin_latency {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    expr {($early + $late) / 2.0}
}

# Name the registers that take or drive a port directly
proc port_registers {} {
    set blocks [block_masters]
    set registers {}
    set inputs [get_ports -filter "direction == input && name != clk"]
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin is_port] || [get_property $cell ref_name] in $blocks} continue
        dict set registers [get_full_name $cell] 1
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_property $pin is_port]} continue
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    dict keys $registers
}

# Measure every scene: slew at every pin of the tree against the limit, the
# insertion (mean latency at the registers), the skew and the spread of the
# port registers and macros about the mean. Returns the number of failures.
proc report_clock_network {stage slew_limit enforce {port_limit 30.0} {clock clk}} {
    global engine_dir
    set network [clock_network $clock]
    set counts [dict create buffer 0 gate 0 register 0 macro 0 gated_macro 0]
    foreach item $network { dict incr counts [lindex $item 1] }
    puts "timing: $stage clock network of $clock: [dict get $counts buffer] buffer pins, [dict get $counts gate] gates, [dict get $counts register] registers, [dict get $counts macro] macro pins, [dict get $counts gated_macro] macro pins behind a clock gate"
    set port_cells [port_registers]
    set failures 0
    file mkdir $engine_dir/reports
    set report [open $engine_dir/reports/${stage}_clock.rpt w]
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        set worst_slew 0
        set worst_pin ""
        set over 0
        set latencies {}
        set macro_latencies {}
        foreach item $network {
            lassign $item pin kind
            set slew [scene_pin_slew $pin $scene_name]
            puts $report [format "%s %-8s %8.1f ps  %s" $scene_name $kind $slew [get_full_name $pin]]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $slew_limit} { incr over }
            if {$kind eq "register"} {
                dict set latencies [get_full_name [get_cells -of_objects $pin]] [scene_pin_latency $pin $scene_name $clock]
            } elseif {$kind in {macro gated_macro}} {
                lappend macro_latencies [scene_pin_latency $pin $scene_name $clock]
            }
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set port_spread 0
        foreach cell $port_cells {
            if {[dict exists $latencies $cell]} {
                set port_spread [expr {max($port_spread, abs([dict get $latencies $cell] - $mean))}]
            }
        }
        set macro_spread 0
        foreach latency $macro_latencies { set macro_spread [expr {max($macro_spread, abs($latency - $mean))}] }
        puts [format "timing: %s %s clock slew worst %.1f ps at %s, %d pins over %.1f ps" $stage $scene_name $worst_slew $worst_pin $over $slew_limit]
        puts [format "timing: %s %s insertion %.1f ps, skew %.1f ps over %d registers, port registers within %.1f ps and macros within %.1f ps of the mean" \
            $stage $scene_name $mean $skew [llength $values] $port_spread $macro_spread]
        puts $report [format "%s insertion %.1f skew %.1f port_spread %.1f macro_spread %.1f worst_slew %.1f" $scene_name $mean $skew $port_spread $macro_spread $worst_slew]
        if {$enforce} {
            check_report "$stage macro clock pins on the free-running clock in $scene_name" [dict get $counts gated_macro] "[dict get $counts gated_macro] pins behind a clock gate"
            check_report "$stage clock slew within $slew_limit ps in $scene_name" [expr {$over > 0}] [format "%d pins over, worst %.1f ps at %s" $over $worst_slew $worst_pin]
            check_report "$stage port registers within $port_limit ps of the mean in $scene_name" [expr {$port_spread > $port_limit}] [format "%.1f ps" $port_spread]
            if {$over > 0 || $port_spread > $port_limit || [dict get $counts gated_macro]} { incr failures }
        }
    }
    close $report
    return $failures
}

# Upsize the tree buffers that leave a pin of their net over the slew limit in
# any scene, one size a round, because the tree builder can hang a long
# branch on a small buffer. Returns the number of swaps.
proc upsize_clock_drivers {slew_limit sizes {clock clk}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set drivers {}
    foreach item [clock_network $clock] {
        lassign $item pin kind
        if {$kind ne "buffer" || [get_property $pin direction] ne "input"} continue
        set worst 0
        foreach scene [sta::scenes] { set worst [expr {max($worst, [scene_pin_slew $pin [$scene name]])}] }
        if {$worst <= $slew_limit} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr swapped
    }
    return $swapped
}
