# Engine partition power grid

source flow/common/platform.tcl
source flow/common/checks.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64

# Read the design with its scan flops
read_physical $macro
read_corner SS $macro
read_db $engine_dir/scan.odb

# Join every supply pin to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5, and M6 straps that are the partition's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the supplies
check_supplies
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    check_report "grid of $net connected" $failed $message
}
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { incr pins [llength [$bpin getBoxes]] }
}
puts "pdn: $pins supply pin shapes on M6"
check_report "supply pins present" [expr {$pins == 0}] "no supply pins"
check_stop

# Save the design with its grid
write_db $engine_dir/pdn.odb
write_def $engine_dir/pdn.def
