# Top timing scenes for the back end

set scene_corners {SS FF}
# Time every sign-off mode, because case analysis in engines_off and mbist
# slows some paths. Run 12, repaired in func and scan_shift alone, read
# -0.1 ps of setup into an egress register file in engines_off in flat timing.
set scene_modes {func engines_off scan_shift mbist}
set engine_views $::env(ENGINE_VIEWS)

# List the Liberty files of one corner, the macros and the partition last
proc corner_files {corner macros} {
    global nldm vt_names engine_views
    set files {}
    foreach vt $vt_names {
        lappend files $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macros {
        lappend files $nldm/$macro.lib
    }
    lappend files $engine_views/ldpc_engine_$corner.lib
    return $files
}

# Read the slow and fast libraries, before the database
proc read_scene_libraries {macros} {
    global scene_corners scene_files
    foreach corner $scene_corners {
        set scene_files($corner) [corner_files $corner $macros]
        foreach file $scene_files($corner) { read_liberty $file }
    }
}

# Read the functional and shift constraints, each as a mode of its own
proc read_repair_constraints {} {
    global scene_modes
    foreach mode $scene_modes {
        read_sdc -mode $mode flow/constraints/outrigger_$mode.sdc
    }
    set_mode func
}

# Time each mode at both corners
proc define_repair_scenes {} {
    global scene_corners scene_modes scene_files
    read_repair_constraints
    foreach mode $scene_modes {
        foreach corner $scene_corners {
            define_scene ${mode}_$corner -mode $mode -liberty $scene_files($corner)
        }
    }
    set_mode func
}

# Keep more hold in hand at the FIFO macros, which have a typical view only
proc hold_macro_margin {macros margin} {
    global scene_modes
    foreach mode $scene_modes {
        set_mode $mode
        foreach macro $macros {
            set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro"] -filter "name == clk || name == rclk || name == wclk"]
            if {[llength $pins]} { set_clock_uncertainty -hold $margin $pins }
        }
    }
    set_mode func
}

# Return the worst slack of each path group in one scene and side, from the
# timer's end report
proc scene_group_slacks {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -group_path_count 1}
    set slacks {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack]} {
            if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} { dict set slacks $group $slack }
        }
    }
    if {![dict size $slacks]} { error "no $side path reported in scene $scene" }
    return $slacks
}

# Print the figures of a stage: slack by scene, TNS, hold and area. The
# group "path delay" holds the bounds on crossings and asynchronous inputs,
# and is also given apart from the clock groups.
proc report_stage_figures {stage} {
    global out_dir
    set worst [dict create setup 1e30 hold 1e30 clock_setup 1e30 bound_setup 1e30]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [scene_group_slacks $name max]
        set hold [scene_group_slacks $name min]
        set setup_all [tcl::mathfunc::min {*}[dict values $setup]]
        set hold_all [tcl::mathfunc::min {*}[dict values $hold]]
        set clock_setup [tcl::mathfunc::min {*}[dict values [dict remove $setup "path delay"]]]
        set bound_setup [expr {[dict exists $setup "path delay"] ? [dict get $setup "path delay"] : 1e30}]
        foreach {key value} [list setup $setup_all hold $hold_all clock_setup $clock_setup bound_setup $bound_setup] {
            dict set worst $key [expr {min([dict get $worst $key], $value)}]
        }
        puts [format "timing: %s %s setup %.1f ps (clock groups %.1f ps, bounds %.1f ps), hold %.1f ps" \
            $stage $name $setup_all $clock_setup $bound_setup $hold_all]
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    with_output_to_variable area_text {report_design_area}
    regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> area utilization
    puts [format "timing: %s WNS %.1f ps (clock groups %.1f ps, bounds %.1f ps), TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps, area %.0f um2 (%s%%)" \
        $stage [dict get $worst setup] [dict get $worst clock_setup] [dict get $worst bound_setup] $tns \
        [dict get $worst hold] $hold_tns $area $utilization]
    file mkdir $out_dir/reports
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/reports/${stage}_setup.rpt
    report_checks -path_delay max -format end -group_path_count 100 -endpoint_path_count 1 > $out_dir/reports/${stage}_setup_ends.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/${stage}_electrical.rpt
}

# Return the partition's clock insertion delay at one corner, as its views state it
proc engine_insertion {corner} {
    global engine_views
    set file $engine_views/ldpc_engine_${corner}_insertion.txt
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {clk ([0-9.]+) ps} $text -> insertion]} { error "no insertion delay in $file" }
    return $insertion
}

# Compare each partition's registers, at its clock pin plus the insertion
# that its views state, with the mean of the top's registers
proc report_partition_balance {stage limit enforce} {
    set failures 0
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        set insertion [engine_insertion [lindex [split $scene_name _] end]]
        set mean [mean_register_arrival $scene_name clk]
        set worst 0
        foreach pin [get_pins u_engine*/clk] {
            set arrival [scene_pin_latency $pin $scene_name clk]
            set offset [expr {$arrival + $insertion - $mean}]
            puts [format "timing: %s %s %s pin %.1f ps + %.1f ps inside, %+.1f ps from the mean of %.1f ps" \
                $stage $scene_name [get_full_name $pin] $arrival $insertion $offset $mean]
            set worst [expr {max($worst, abs($offset))}]
        }
        if {$enforce} {
            check_report "$stage partitions within $limit ps of the top's registers in $scene_name" [expr {$worst > $limit}] [format "%.1f ps" $worst]
            if {$worst > $limit} { incr failures }
        }
    }
    return $failures
}

# Return the mean clock arrival at the top's own registers in one scene
proc mean_register_arrival {scene clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set sum [expr {$sum + [scene_pin_latency $pin $scene $clock]}]
        incr count
    }
    if {!$count} { error "no registers on $clock in scene $scene" }
    expr {$sum / $count}
}

# Put up to three buffers before each partition's clock pin while its
# registers run more than early_limit ahead of the top's in one scene,
# because the tree balances a partition by the late end of its insertion.
# One buffer adds about 30 ps at SS, so a smaller offset is left alone.
proc delay_partition_clocks {scene early_limit parasitics} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set insertion [engine_insertion [lindex [split $scene _] end]]
    set mean [mean_register_arrival $scene clk]
    foreach engine [lsort [lmap pin [get_pins u_engine*/clk] { get_full_name [get_cells -of_objects $pin] }]] {
        set pin [get_pins $engine/clk]
        set pin_box [[[$block findInst $engine] findITerm clk] getBBox]
        set location [list [expr {[$pin_box xMin] / double($dbu) - 2.0}] [expr {[$pin_box yMin] / double($dbu)}]]
        set added 0
        while {$added < 3} {
            set offset [expr {[scene_pin_latency $pin $scene clk] + $insertion - $mean}]
            if {$offset > -$early_limit} break
            set suffix ${parasitics}_$added
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
                -buffer_name clkbuf_${engine}_$suffix -net_name clknet_${engine}_$suffix
            estimate_parasitics -$parasitics
            incr added
        }
        set offset [expr {[scene_pin_latency $pin $scene clk] + $insertion - $mean}]
        puts [format "timing: %s clock pin delayed by %d buffers, %+.1f ps from the mean in %s" $engine $added $offset $scene]
    }
}

# Print how far the FIFO macros' clock pins lie from the mean of the top's
# registers in each scene
proc report_macro_balance {stage macros} {
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        set mean [mean_register_arrival $scene_name clk]
        set early 0.0
        set late 0.0
        set cells [concat {*}[lmap macro $macros { get_cells -quiet -filter "ref_name == $macro" }]]
        foreach pin [get_pins -of_objects $cells -filter "name == clk || name == rclk || name == wclk"] {
            set offset [expr {[scene_pin_latency $pin $scene_name clk] - $mean}]
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
        }
        puts [format "timing: %s %s FIFO macro clock pins from %+.1f to %+.1f ps about the mean of %.1f ps" $stage $scene_name $early $late $mean]
    }
}

# Keep V4, M5 and V5 off each FIFO macro's pin edge, 0.3 um into the macro,
# so that the router reaches the M4 pins from vias in the channel instead of
# stacking a via on every pin, where the stacks of neighbouring pins short.
# The cut obstructions alone did not stop the pin access: in the first route
# of the speculative load a VIA45 stood on rdata_out[14] of the second egress
# macro, and its M4 cover lay 48 nm from the macro's VDD strap in three mend
# rounds, so M5 is blocked there too. Returns the obstructions, which stand
# for no shape and are taken off again.
proc block_macro_pin_edges {macros} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set edge [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    set obstructions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x0 [expr {[$box xMax] - $edge}]
            set x1 [$box xMax]
        } else {
            set x0 [$box xMin]
            set x1 [expr {[$box xMin] + $edge}]
        }
        foreach layer {V4 M5 V5} {
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]]
        }
    }
    return $obstructions
}

# Count the markers in a router report
proc count_markers {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set text [read $handle]
    close $handle
    llength [regexp -all -inline -line {^\s*violation type} $text]
}

# Route in detail, then mend the markers that the router leaves: take the
# wires of the nets that still hold one off and route those nets again, for
# up to the given rounds, because the router keeps a stuck wire while it
# routes around it. Returns the markers left.
proc route_and_mend {violations rounds label} {
    set block [ord::get_db_block]
    detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1 -or_seed 7
    set markers [count_markers $violations]
    puts "$label: router left $markers violations"
    for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
        set handle [open $violations]
        set names [lsort -unique [regexp -all -inline {net:(\S+)} [read $handle]]]
        close $handle
        foreach {match name} $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "$label: round $round reroutes $name"
        }
        file delete $violations
        detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1 -or_seed [expr {7 + $round}]
        set markers [count_markers $violations]
    }
    return $markers
}
