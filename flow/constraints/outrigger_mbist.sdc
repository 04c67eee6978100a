# Top, memory BIST mode

set clk_period 833
set tck_period 20000
set scan_input_max 330
set scan_output_max 420
set tck_input_max 4000
set tck_output_max 4000
set constraints [file dirname [info script]]
source $constraints/outrigger_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Select the BIST side of every macro mux. The selects are registers, so
# the case value goes on their outputs, inverted where the flop has only QN.
foreach select [get_cells -regexp {u_top_mbist\.bist_run.*|u_edge[0-3]\.bist_en.*}] {
    foreach output [get_pins -of_objects $select -filter "direction == output"] {
        set_case_analysis [expr {[get_property $output name] eq "QN" ? 0 : 1}] $output
    }
}

source $constraints/outrigger_drivers.sdc
source $constraints/outrigger_ports.sdc

source $constraints/outrigger_scan_ports.sdc
