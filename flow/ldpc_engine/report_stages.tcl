# Engine partition timing by loop stage

set reports $engine_dir/reports
file mkdir $reports

# Name the registers that end each stage of the syndrome loop
set stages {
    C1 {.*u_scorer\.(unsatisfied_q|level_q|current_q).*}
    C2 {(rotated_c3|next_c3)\[.*}
    C3 {u_syndrome\.(slices|zero).*}
}

puts [format "timing: placed WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "timing: placed hold worst slack %.1f ps with ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {stage pattern} $stages {
    set pins [get_pins -of_objects [get_cells -regexp $pattern] -filter "direction == input && name == D"]
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    puts [format "timing: %s worst slack %.1f ps over %d registers" $stage $worst [llength $pins]]
    report_checks -to $pins -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/place_$stage.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_worst.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

# Count cells by threshold, since SLVT is held to 28% of the cells
set by_vt [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr by_vt $vt }
    incr cells
}
set slvt_share [expr {100.0 * [dict get $by_vt SL] / $cells}]
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $by_vt L] [dict get $by_vt R] [dict get $by_vt SL] $slvt_share]
check_report "SLVT within 28% of cells" [expr {$slvt_share > 28.0}] [format "%.1f%%" $slvt_share]
