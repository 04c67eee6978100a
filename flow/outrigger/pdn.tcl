# Top power grid

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/outrigger/settings.tcl
source flow/outrigger/bumps.tcl
set out_dir $::env(OUTRIGGER_DIR)
set_thread_count $::env(THREADS)

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_corner SS $top_macros
read_liberty $::env(ENGINE_LIB)
read_db $out_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join supply pins, the partitions' own VDD to the decoder rail
add_global_connection -net VDD_DEC -inst_pattern {^u_engine[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set decoder_pins [llength [[$block findNet VDD_DEC] getITerms]]
check_report "partition supply pins on VDD_DEC" [expr {$decoder_pins != 4}] "$decoder_pins pins on VDD_DEC"
check_stop
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEC

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rails and lower straps of the top's rows
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0 -nets {VDD VSS}

# Carry all three nets on M8 outside the partitions
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0 \
    -nets {VDD VDD_DEC VSS}

# Cover the die with M9 straps, power and VSS alternating, the decoder rail
# over the partition column and the always-on rail beside it. A pair of straps
# takes the decoder rail when its centre lies over the partitions.
set engine_x0 1e9
set engine_x1 -1e9
foreach inst [$block getInsts] {
    if {![regexp {^u_engine[0-3]$} [$inst getName]]} continue
    set box [$inst getBBox]
    set engine_x0 [expr {min($engine_x0, [$box xMin] / double($dbu))}]
    set engine_x1 [expr {max($engine_x1, [$box xMax] / double($dbu))}]
}
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair_width [expr {2 * $m9_width + $m9_spacing}]
set runs {}
for {set x [expr {$core_x0 + $m9_spacing}]} {$x + $pair_width <= $core_x1} {set x [expr {$x + $m9_pitch}]} {
    set centre [expr {$x + $pair_width / 2}]
    set power [expr {$centre > $engine_x0 && $centre < $engine_x1 ? "VDD_DEC" : "VDD"}]
    if {[llength $runs] && [lindex $runs end 0] eq $power} {
        lset runs end 2 [expr {[lindex $runs end 2] + 1}]
    } else {
        lappend runs [list $power $x 1]
    }
}
foreach run $runs {
    lassign $run power x count
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
        -offset [expr {$x - $core_x0}] -number_of_straps $count -nets [list $power VSS] -starts_with POWER
    puts "pdn: M9 $power and VSS, $count pairs from x $x"
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 stripes from M7 straps of the decoder rail. No top
# signal runs on M7 over the partitions, so each net's straps stand 1.92 um
# apart there, which took the sign-off's drop on the decoder rail from 1.98%
# (run 12) to 1.55% (run 13).
define_pdn_grid -name engines -macro -instances {^u_engine[0-3]$} -grid_over_boundary -voltage_domains CORE \
    -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid engines -layer M7 -width $m7_width -spacing $engine_m7_spacing -pitch $engine_m7_pitch -offset 1.0 \
    -nets {VDD_DEC VSS}
add_pdn_stripe -grid engines -layer M8 -width $m8_width -spacing $m8_spacing -pitch $engine_m8_pitch -offset 1.0 \
    -nets {VDD_DEC VSS}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}
add_pdn_connect -grid engines -layers {M8 M9} -cut_pitch 0.114

# Strap the SRAMs from their M4 pins up to M8
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
    -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width -pitch $memory_m5_pitch -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid memories -layer M6 -width $memory_m6_width -pitch $memory_m6_pitch -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid memories -layer M7 -width $m7_width -pitch $memory_m7_pitch -offset 0.5 -nets {VDD VSS}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen -failed_via_report $out_dir/pdn_failed_vias.rpt

# Check that every supply pin joined a net and every rail is a whole grid
check_supplies
foreach net {VDD VDD_DEC VSS} {
    set failed [catch {check_power_grid -net $net} message]
    check_report "grid of $net connected" $failed $message
}
check_stop

# Take feed points along every M9 strap of the bump's net under its pad, since
# the pad joins the straps over its whole width and a single point per strap
# would crowd each bump's current into a square of one strap width
set sources [open $out_dir/power_sources.toml w]
puts $sources "# written by flow/outrigger/pdn.tcl from flow/outrigger/bumps.tcl"
set missing {}
foreach net_name {VDD VDD_DEC VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        }
    }
    set points {}
    foreach bump $bumps {
        lassign $bump name net x y
        if {$net ne $net_name} continue
        set found 0
        foreach {strap_x strap_y0 strap_y1} $straps {
            if {abs($strap_x - $x) > ($bump_pad - $m9_width) / 2 || $y < $strap_y0 || $y > $strap_y1} continue
            set reach [expr {int(($bump_pad - $source_step) / 2 / $source_step)}]
            for {set step -$reach} {$step <= $reach} {incr step} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $source_step}]]
            }
            incr found
        }
        if {!$found} { lappend missing $name }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: $net_name fed at [llength $points] points"
}
close $sources
check_report "every bump lands on a strap of its net" [llength $missing] "no strap under [join $missing { }]"
check_stop

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
