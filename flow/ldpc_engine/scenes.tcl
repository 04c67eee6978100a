# Engine partition timing scenes for the back end

set scene_corners {SS FF}
set scene_modes {func scan_shift}

# List the Liberty files of one corner, the macros last
proc corner_files {corner macros} {
    global nldm vt_names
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
        read_sdc -mode $mode flow/constraints/ldpc_engine_$mode.sdc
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

# Return the worst slack of one scene and side from the timer's end report
proc scene_worst_slack {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -group_path_count 1}
    set worst ""
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $side path reported in scene $scene" }
    return $worst
}

# Print the figures of a stage: slack by scene, TNS, hold and area
proc report_stage_figures {stage} {
    global engine_dir
    set setup_worst 1e30
    set hold_worst 1e30
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [scene_worst_slack $name max]
        set hold [scene_worst_slack $name min]
        set setup_worst [expr {min($setup_worst, $setup)}]
        set hold_worst [expr {min($hold_worst, $hold)}]
        puts [format "timing: %s %s setup %.1f ps, hold %.1f ps" $stage $name $setup $hold]
    }
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    with_output_to_variable area_text {report_design_area}
    regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> area utilization
    puts [format "timing: %s WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps, area %.0f um2 (%s%%)" \
        $stage $setup_worst $tns $hold_worst $hold_tns $area $utilization]
    file mkdir $engine_dir/reports
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $engine_dir/reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $engine_dir/reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $engine_dir/reports/${stage}_electrical.rpt
}
