# Flat timing across the hierarchy

source flow/common/platform.tcl
source flow/common/checks.tcl
fconfigure stdout -buffering line
set script_file [file normalize [info script]]

# Read a setting from the environment

# Give the lines of a check_setup report that are faults. The spare flops'
# clock pins are tied low on purpose, so a warning that lists only spare
# clock pins is told and left out.
proc spare_free_gaps {scene text} {
    set gaps {}
    set warning ""
    set pins {}
    foreach line [concat [split $text "\n"] [list "Warning: end"]] {
        if {[string match "Warning: *" $line]} {
            if {$warning ne ""} {
                set others [lsearch -all -inline -not -regexp $pins {(^|/)spare_[^/]*/CLK$}]
                if {[llength $pins] && ![llength $others]} {
                    puts "flat: $scene: [llength $pins] spare clock pins tied low, as planned"
                } else {
                    lappend gaps $warning {*}$pins
                }
            }
            set warning [string trim $line]
            set pins {}
        } elseif {[string trim $line] ne ""} {
            if {$warning eq ""} {
                lappend gaps [string trim $line]
            } else {
                lappend pins [string trim $line]
            }
        }
    }
    return $gaps
}
proc setting {name {default ""}} {
    set key FLAT_$name
    if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} { return [string trim $::env($key)] }
    return $default
}

proc required_setting {name} {
    set value [setting $name]
    if {$value eq ""} { error "the setting FLAT_$name is missing" }
    return $value
}

# Fill in the corner of a file pattern such as outrigger_{corner}.spef
proc corner_file {pattern corner} {
    string map [list "{corner}" $corner] $pattern
}

# Settings
set out_dir [required_setting OUT]
set top [required_setting TOP]
set modes [required_setting MODES]
set corners [setting CORNERS "SS FF"]
set sdc_dir [setting SDC_DIR flow/constraints]
set macros [setting MACROS "fakeram_256x128 fakeregfile_128x64"]
set physical_cells [setting PHYSICAL_CELLS "TAPCELL* FILLER* DECAP*"]
set parasitics [setting PARASITICS extracted]
set partition [setting PARTITION]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set step [setting STEP run]
set estimate_dir $out_dir/estimate

if {$parasitics ni {extracted estimate}} {
    puts "flat: FAIL FLAT_PARASITICS is '$parasitics', not extracted or estimate"
    exit 1
}
if {$parasitics eq "estimate"} {
    set top_netlist $estimate_dir/$top.v
    set top_spef $estimate_dir/$top.spef
} else {
    set top_netlist [setting TOP_NETLIST]
    set top_spef [setting TOP_SPEF]
}
if {$partition ne ""} {
    set partition_netlist [setting PARTITION_NETLIST]
    set partition_spef [setting PARTITION_SPEF]
}

proc use_threads {} {
    global threads
    if {[info commands set_thread_count] ne ""} {
        set_thread_count $threads
    } elseif {[info commands sta::set_thread_count] ne ""} {
        sta::set_thread_count $threads
    }
}

# Record a check of the scene, print it and keep the failure
proc scene_check {name failed detail} {
    global scene_failures
    check_report $name $failed $detail
    if {$failed} { lappend scene_failures "$name: $detail" }
}

# Run a command and return what it printed, passing on its error
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Return the name of the design that a SPEF file describes
proc spef_design {file} {
    set handle [open $file]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} { return "" }
    return $design
}

# Return {group {slack endpoint}} of the worst end of each path group
proc group_ends {side args} {
    set text [capture {report_checks -path_delay $side -format end -group_path_count 1 \
        -endpoint_path_count 1 -no_line_splits {*}$args}]
    set ends {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^(?:max|min)_delay/\S+ group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
            if {![dict exists $ends $group] || $slack < [lindex [dict get $ends $group] 0]} {
                dict set ends $group [list $slack $endpoint]
            }
        }
    }
    if {![dict size $ends] && ![regexp {No paths found} $text]} {
        error "could not read the $side end report: [string range [string trim $text] 0 200]"
    }
    return $ends
}

# Return 1 where a full name lies inside one of the partition's copies
proc in_partition {name instances} {
    foreach instance $instances {
        if {[string first $instance/ $name] == 0} { return 1 }
    }
    return 0
}

# Return {slack endpoint} of the worst of several groups, or an empty list
proc worst_end {ends} {
    set worst {}
    dict for {group end} $ends {
        if {![llength $worst] || [lindex $end 0] < [lindex $worst 0]} { set worst $end }
    }
    return $worst
}

# Return the worst slack of one side as a number
proc worst_slack {side} {
    set text [capture {report_worst_slack -$side -digits 3}]
    if {![regexp "worst slack $side (\\S+)" $text -> slack]} {
        error "could not read the worst $side slack from '[string trim $text]'"
    }
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
        error "no $side check is timed (worst slack $slack)"
    }
    return $slack
}

# Time one mode at one corner
proc run_scene {mode corner} {
    global out_dir top sdc_dir macros physical_cells parasitics partition top_netlist top_spef
    global partition_netlist partition_spef scene_failures
    set scene ${mode}_$corner
    set scene_dir $out_dir/$scene
    set scene_failures {}
    set result [dict create mode $mode corner $corner setup "" hold "" setup_end "" hold_end "" \
        partition_hold "" partition_hold_end "" references {} instances {} left_out 0]
    file mkdir $scene_dir
    use_threads

    # Read the corner's libraries and every netlist
    puts "flat: $scene: reading the $corner libraries"
    read_corner $corner $macros
    set units [capture {report_units}]
    if {![regexp {time\s+1ps} $units]} { error "the libraries' time unit is not 1ps: [string trim $units]" }
    set netlists [list $top_netlist]
    if {$partition ne ""} { lappend netlists $partition_netlist }
    foreach netlist $netlists {
        puts "flat: $scene: reading $netlist"
        read_verilog $netlist
    }

    # Link from Liberty alone, which keeps the hierarchy that read_spef -path looks up
    if {[catch {link_design $top} message]} {
        error "link_design gave '$message': this session cannot link the netlists from Liberty alone"
    }

    # Find each copy of the partition and every cell without a timing model
    set instances {}
    if {$partition ne ""} {
        foreach cell [get_cells -quiet -filter "ref_name == $partition"] {
            if {![get_property $cell is_hierarchical]} { error "[get_full_name $cell] is linked as a cell of its own, not as the netlist of $partition" }
            lappend instances [get_full_name $cell]
        }
        scene_check "$scene copies of $partition found" [expr {![llength $instances]}] "$top holds no instance of $partition"
        puts "flat: $scene: $partition in [join $instances {, }]"
    }
    dict set result instances $instances
    set boxes {}
    foreach cell [get_cells -quiet -hierarchical -filter "is_hierarchical == false"] {
        if {[get_property $cell liberty_cell] ni {"" NULL}} continue
        set master [get_property $cell ref_name]
        set physical 0
        foreach pattern $physical_cells { if {[string match $pattern $master]} { set physical 1 } }
        if {!$physical} { lappend boxes "[get_full_name $cell] ($master)" }
    }
    scene_check "$scene every cell has a timing model" [llength $boxes] "[llength $boxes] cells without one, first [lindex $boxes 0]"

    # Read the top's parasitics and the partition's in each copy
    set spefs [list [corner_file $top_spef $corner] $top ""]
    foreach instance $instances { lappend spefs [corner_file $partition_spef $corner] $partition $instance }
    set spef_warnings {}
    foreach {file design instance} $spefs {
        set found [spef_design $file]
        scene_check "$scene $file is a SPEF of $design" [expr {$found ne $design}] \
            [expr {$found eq "" ? "it has no *DESIGN line" : "it describes $found"}]
        if {$found ne $design} continue
        puts "flat: $scene: reading $file[expr {$instance eq "" ? "" : " into $instance"}]"
        set path [expr {$instance eq "" ? {} : [list -path $instance]}]
        set text [capture {read_spef {*}$path $file}]
        foreach line [split $text "\n"] {
            if {[regexp -nocase {warning} $line]} { lappend spef_warnings [string trim $line] }
        }
    }
    scene_check "$scene every SPEF matches the netlist" [llength $spef_warnings] \
        "[llength $spef_warnings] warnings, first '[lindex $spef_warnings 0]'"

    # Count the drivers without parasitics. An estimate leaves out nets that
    # tie cells drive and nets with no load, which are kept apart from the
    # rest in the top but never in a partition.
    set text [capture {report_parasitic_annotation -report_unannotated}]
    set out [open $scene_dir/unannotated.rpt w]
    puts $out $text
    close $out
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        error "could not read the annotation report: [string range [string trim $text] 0 200]"
    }
    set listed [lmap line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { set pin } else continue
    }]
    if {[llength $listed] != $unannotated + $partial} {
        error "the annotation report counts [expr {$unannotated + $partial}] drivers but lists [llength $listed]"
    }
    set missing {}
    set left_out 0
    foreach name $listed {
        set pin [get_pins $name]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        # Leave out a driver with no load, such as an unused carry output,
        # whose net has no wire for the extraction to annotate
        if {![llength $loads]} {
            incr left_out
            continue
        }
        if {$parasitics eq "estimate" && ![in_partition $name $instances]} {
            set cell [get_cells -of_objects $pin]
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {![llength $inputs]} {
                incr left_out
                continue
            }
        }
        lappend missing $name
    }
    dict set result left_out $left_out
    if {$left_out} { puts "flat: $scene: $left_out drivers left out (no load, or tie cells of an estimate)" }
    scene_check "$scene every driver annotated" [llength $missing] \
        "[llength $missing] drivers without parasitics, first [lindex $missing 0] (see $scene_dir/unannotated.rpt)"

    # Read the mode's constraints with clocks propagated, as after the tree
    set sdc $sdc_dir/${top}_$mode.sdc
    puts "flat: $scene: reading $sdc"
    set ::clock_tree_built 1
    set before $::check_failures
    read_constraints_strict $sdc
    if {$::check_failures > $before} { lappend scene_failures "$scene: constraints $sdc do not match the design" }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    scene_check "$scene clocks defined" [expr {![llength [all_clocks]]}] "$sdc defines no clock"
    set text [capture {check_setup -verbose}]
    set out [open $scene_dir/check_setup.rpt w]
    puts $out $text
    close $out
    set gaps [spare_free_gaps $scene $text]
    scene_check "$scene every endpoint and port constrained" [llength $gaps] [lindex $gaps 0]
    write_sdc -digits 3 $scene_dir/constraints.sdc
    set handle [open $scene_dir/constraints.sdc]
    set written [read $handle]
    close $handle
    set references {}
    foreach line [split $written "\n"] {
        if {[regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin
        }
    }
    dict set result references $references

    # Report the worst setup and hold, and hold inside the partition
    puts "flat: $scene: timing"
    foreach side {max min} key {setup hold} {
        set slack [worst_slack $side]
        set end [worst_end [group_ends $side]]
        if {![llength $end]} { error "the $side end report holds no path, though the worst $side slack is $slack" }
        if {abs([lindex $end 0] - $slack) > 0.05} {
            error "the $side end report gives [lindex $end 0] ps at [lindex $end 1], the worst slack report $slack ps"
        }
        dict set result $key $slack
        dict set result ${key}_end [lindex $end 1]
        scene_check "$scene $key slack not negative" [expr {$slack < 0}] [format "%.1f ps at %s" $slack [lindex $end 1]]
    }
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $scene_dir/setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $scene_dir/hold.rpt
    if {[llength $instances]} {
        set inside {}
        foreach pin [all_registers -data_pins] {
            if {[in_partition [get_full_name $pin] $instances]} { lappend inside $pin }
        }
        set end [worst_end [group_ends min -to $inside]]
        if {![llength $end]} { error "no hold path ends inside $partition" }
        dict set result partition_hold [lindex $end 0]
        dict set result partition_hold_end [lindex $end 1]
        puts [format "flat: %s: hold inside %s %.1f ps at %s" $scene $partition {*}$end]
    }
    puts [format "flat: %s: setup %.1f ps at %s, hold %.1f ps at %s" $scene [dict get $result setup] \
        [dict get $result setup_end] [dict get $result hold] [dict get $result hold_end]]
    return $result
}

# Estimate the top's parasitics from its placement
proc run_estimate {} {
    global estimate_dir macros top partition platform
    use_threads
    file mkdir $estimate_dir
    set top_def [required_setting TOP_DEF]
    if {[info commands read_def] eq ""} { error "the estimate needs a layout session, and this one cannot read DEF" }

    # Read the libraries before the wire values, which are given in the libraries' units
    read_physical $macros
    read_corner SS $macros
    if {$partition ne ""} {
        read_lef [required_setting PARTITION_LEF]
        read_liberty [required_setting PARTITION_LIB]
    }
    puts "flat: estimate: reading $top_def"
    read_def $top_def
    source $platform/setRC.tcl

    # Price clock wires on M5, as the top's clock tree stage does
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $estimate_dir/$top.spef
    write_verilog $estimate_dir/$top.v
    puts "flat: estimate: wrote $estimate_dir/$top.spef and $estimate_dir/$top.v"
}

# Run one step in a session of its own and return its exit status
proc run_session {step log {mode ""} {corner ""}} {
    global script_file
    set ::env(FLAT_STEP) $step
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set channel [open |[list [info nameofexecutable] -exit $script_file 2>@1] r]
    set out [open $log w]
    while {[gets $channel line] >= 0} {
        puts $out $line
        if {[regexp {^(flat:|CHECK FAIL)} $line]} { puts $line }
    }
    close $out
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
    }
    return $status
}

# Print and write the table, the failures and the notes
proc write_report {results failures notes seconds} {
    global out_dir top partition parasitics top_netlist top_spef partition_netlist partition_spef sdc_dir
    set verdict [expr {[llength $failures] ? "FAIL" : ($parasitics eq "estimate" ? "ESTIMATE" : "PASS")}]
    set rows {}
    set format "%-12s %-6s %10s %10s %16s  %s"
    puts [format "flat: $format" mode corner "setup (ps)" "hold (ps)" "hold inside (ps)" result]
    foreach result $results {
        set numbers [lmap key {setup hold partition_hold} {
            expr {[dict get $result $key] eq "" ? "-" : [format %.1f [dict get $result $key]]}
        }]
        set row [list [dict get $result mode] [dict get $result corner] {*}$numbers [dict get $result verdict]]
        lappend rows $row
        puts [format "flat: $format" {*}$row]
    }

    set handle [open $out_dir/flat_timing.rst w]
    set title "Flat timing of $top"
    puts $handle "$title\n[string repeat = [string length $title]]\n"
    if {$partition ne ""} {
        set text "The netlist of $top ($top_netlist) was timed as one design with the netlist of $partition ($partition_netlist) in each of its copies."
    } else {
        set text "The netlist of $top ($top_netlist) was timed alone."
    }
    append text " Each mode ran at each corner in a session of its own, with clocks propagated and the constraints ${sdc_dir}/${top}_MODE.sdc."
    if {$parasitics eq "estimate"} {
        append text " The parasitics of $top are an ESTIMATE from its placement ($top_spef), so no figure here is a sign-off result."
    } else {
        append text " The parasitics of $top come from $top_spef."
    }
    if {$partition ne ""} { append text " Those of $partition come from $partition_spef in each copy." }
    append text " The run took $seconds s and ended $verdict."
    puts $handle "$text\n"
    puts $handle "Results\n-------\n\nSlack is the worst of each side. Hold inside is the worst hold at registers and macros inside the partition.\n"
    puts $handle ".. list-table::\n   :header-rows: 1\n"
    foreach row [linsert $rows 0 {mode corner "setup (ps)" "hold (ps)" "hold inside (ps)" result}] {
        puts $handle "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] { puts $handle "     - $cell" }
    }
    puts $handle "\nWorst ends:\n"
    foreach result $results {
        set line "* [dict get $result mode] [dict get $result corner]: setup at ``[dict get $result setup_end]``, hold at ``[dict get $result hold_end]``"
        if {[dict get $result partition_hold_end] ne ""} { append line ", hold inside at ``[dict get $result partition_hold_end]``" }
        puts $handle $line
    }
    if {[llength $failures]} {
        puts $handle "\nFailures\n--------\n"
        foreach failure $failures { puts $handle "* $failure" }
    }
    puts $handle "\nNotes\n-----\n"
    foreach note $notes { puts $handle "* $note" }
    close $handle
    puts "flat: wrote $out_dir/flat_timing.rst"
    puts "FLAT TIMING $verdict"
    return [expr {[llength $failures] ? 1 : 0}]
}

# Check the inputs, run each scene and collect the results
proc run_all {} {
    global out_dir top modes corners sdc_dir partition parasitics top_netlist top_spef partition_netlist partition_spef
    set start [clock seconds]
    file mkdir $out_dir
    set failures {}
    set notes {}
    puts "flat: $top in modes [join $modes {, }] at [join $corners {, }], top parasitics $parasitics"

    # Check every input before the first session
    set inputs {}
    if {$parasitics eq "estimate"} {
        lappend inputs [required_setting TOP_DEF]
        if {$partition ne ""} { lappend inputs [required_setting PARTITION_LEF] [required_setting PARTITION_LIB] }
    } else {
        if {$top_netlist eq ""} { error "the setting FLAT_TOP_NETLIST is missing" }
        if {$top_spef eq ""} { error "the setting FLAT_TOP_SPEF is missing" }
        lappend inputs $top_netlist {*}[lmap corner $corners { corner_file $top_spef $corner }]
    }
    if {$partition ne ""} {
        if {$partition_netlist eq "" || $partition_spef eq ""} { error "FLAT_PARTITION needs FLAT_PARTITION_NETLIST and FLAT_PARTITION_SPEF" }
        lappend inputs $partition_netlist {*}[lmap corner $corners { corner_file $partition_spef $corner }]
    }
    lappend inputs {*}[lmap mode $modes { file join $sdc_dir ${top}_$mode.sdc }]
    foreach file $inputs {
        if {![file isfile $file]} { lappend failures "input $file is missing" }
    }
    if {[llength $failures]} {
        foreach failure $failures { puts "flat: FAIL $failure" }
        return [write_report {} $failures {} [expr {[clock seconds] - $start}]]
    }

    # Estimate the top's parasitics first, where asked
    if {$parasitics eq "estimate"} {
        file delete -force $out_dir/estimate
        set status [run_session estimate $out_dir/estimate.log]
        foreach file [list $top_netlist $top_spef] {
            if {![file isfile $file] || [file size $file] == 0} { lappend failures "the estimate wrote no $file (session status $status, see $out_dir/estimate.log)" }
        }
        if {$status && ![llength $failures]} { lappend failures "the estimate session ended with status $status (see $out_dir/estimate.log)" }
        if {[llength $failures]} {
            foreach failure $failures { puts "flat: FAIL $failure" }
            return [write_report {} $failures {} [expr {[clock seconds] - $start}]]
        }
        lappend notes "The top's parasitics were estimated from [required_setting TOP_DEF] with the platform's wire values and M5 for clock wires. Tie-cell and unloaded nets of the top, which the estimate leaves out, are not counted as unannotated."
    }

    # Time each mode at each corner
    set results {}
    foreach corner $corners {
        foreach mode $modes {
            set scene ${mode}_$corner
            file delete -force $out_dir/$scene
            file mkdir $out_dir/$scene
            set scene_start [clock seconds]
            puts "flat: $scene: session started"
            set status [run_session scene $out_dir/$scene/session.log $mode $corner]
            set file $out_dir/$scene/result.tcl
            if {[file isfile $file]} {
                set handle [open $file]
                set result [read $handle]
                close $handle
            } else {
                set result [dict create mode $mode corner $corner setup "" hold "" partition_hold "" \
                    setup_end "" hold_end "" partition_hold_end "" references {} scene_failures {}]
                dict set result scene_failures [list "$scene: the session wrote no result (status $status, see $out_dir/$scene/session.log)"]
            }
            set scene_failures [dict get $result scene_failures]
            if {$status && ![llength $scene_failures]} {
                lappend scene_failures "$scene: the session ended with status $status (see $out_dir/$scene/session.log)"
            }
            dict set result verdict [expr {[llength $scene_failures] ? "FAIL" : "pass"}]
            lappend failures {*}$scene_failures
            lappend results $result
            if {[dict size [dict get $result references]]} {
                set pins [lmap {clock pin} [dict get $result references] { string cat "$clock from ``$pin``" }]
                lappend notes "$scene: port budgets of [join $pins {, }]."
            }
            puts "flat: $scene: [dict get $result verdict] in [expr {[clock seconds] - $scene_start}] s"
        }
    }
    if {$partition ne ""} {
        lappend notes "Port budgets count from the register nearest the mean clock arrival over every register of the flat design, the partitions' included, so port paths can differ from the top's own sign-off, which counts the top's registers only."
    }
    lappend notes "Not checked here: slew, capacitance, fanout, pulse width and clock slew, which the sign-off of each level judges."
    return [write_report $results $failures $notes [expr {[clock seconds] - $start}]]
}

# Run the step that this session was started for
switch $step {
    run {
        if {[catch {run_all} status]} {
            puts "flat: FAIL $status"
            puts "FLAT TIMING FAIL"
            exit 1
        }
        exit $status
    }
    estimate {
        if {[catch {run_estimate} message]} {
            puts "flat: estimate: FAIL $message"
            exit 1
        }
        exit 0
    }
    scene {
        set mode [required_setting MODE]
        set corner [required_setting CORNER]
        set scene_failures {}
        if {[catch {run_scene $mode $corner} result]} {
            set message $result
            puts "flat: ${mode}_$corner: FAIL $message"
            set result [dict create mode $mode corner $corner setup "" hold "" partition_hold "" \
                setup_end "" hold_end "" partition_hold_end "" references {}]
            lappend scene_failures "${mode}_$corner: stopped: $message (see $out_dir/${mode}_$corner/session.log)"
        }
        dict set result scene_failures $scene_failures
        set handle [open $out_dir/${mode}_$corner/result.tcl w]
        puts $handle $result
        close $handle
        exit [expr {[llength $scene_failures] ? 1 : 0}]
    }
    default {
        puts "flat: FAIL unknown step '$step'"
        exit 1
    }
}
