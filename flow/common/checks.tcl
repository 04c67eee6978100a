# Stage checks that stop the flow

set check_failures 0

proc check_report {name failures detail} {
    global check_failures
    if {$failures} {
        puts "CHECK FAIL $name: $detail"
        incr check_failures
    } else {
        puts "CHECK PASS $name"
    }
}

proc check_stop {} {
    global check_failures
    if {$check_failures} {
        puts "CHECK: $check_failures check(s) failed, stopping"
        exit 1
    }
}

# Read constraints with every query made to fail when it matches nothing
proc read_constraints_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::strict_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list read_sdc $file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    check_report "constraints match the design ($file)" $failed $message
}

# Fail on endpoints that no clock constrains. The spare flops' clock pins are
# tied low on purpose, so a warning that lists only spare pins is told, not failed.
proc check_constrained {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set faults 0
    set warning ""
    set pins {}
    foreach line [concat [split $text "\n"] [list "Warning: end"]] {
        if {[string match "Warning: *" $line]} {
            if {$warning ne ""} {
                set others [lsearch -all -inline -not $pins spare_*]
                if {[llength $pins] && ![llength $others]} {
                    puts "timing: [llength $pins] spare clock pins tied low, as planned ($warning)"
                } else {
                    incr faults
                }
            }
            set warning [string trim $line]
            set pins {}
        } elseif {[string trim $line] ne ""} {
            lappend pins [string trim $line]
        }
    }
    check_report "every endpoint constrained" $faults [string trim $text]
}

# Fail on macros outside the core, off the grid or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    check_report "macros legal ([expr {[llength $boxes] / 5}] placed)" [llength $faults] [join $faults "; "]
}

# Fail on any supply pin that no net reaches
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    set example ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr open
                if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    check_report "every supply pin connected" $open "$open open, first $example"
}

# Fail on any port that meets a flop or gate with no buffer between. Clock
# ports are left to the tree, and a port that nothing drives or reads is skipped.
proc check_port_buffers {clock_ports} {
    set block [ord::get_db_block]
    set checked 0
    set bare {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set met {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} continue
            lappend met "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {![llength [$net getITerms]]} continue
        incr checked
        if {[llength $met]} { lappend bare "$name ([lindex $met 0])" }
    }
    puts "timing: [llength $bare] of $checked ports meet a flop or gate directly"
    foreach port $bare { puts "timing: bare port $port" }
    check_report "a buffer at every port" [llength $bare] "[llength $bare] ports unbuffered, first [lindex $bare 0]"
}
