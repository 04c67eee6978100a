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

# Carry all three nets across the die on M8
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0 \
    -nets {VDD VDD_DEC VSS}

# Put two M9 straps of each rail under every bump column, centred on the pad
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach column $bump_columns {
    lassign $column x power
    set offset [expr {$x - ($m9_pitch + $m9_width + $m9_spacing) / 2 - $core_x0}]
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
        -offset $offset -number_of_straps 2 -nets [list $power VSS] -starts_with POWER
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 stripes from M7 straps of the decoder rail
define_pdn_grid -name engines -macro -instances {^u_engine[0-3]$} -grid_over_boundary -voltage_domains CORE \
    -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid engines -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0 \
    -nets {VDD_DEC VSS}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

# Join the SRAM pins on M4 to the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
    -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -failed_via_report $out_dir/pdn_failed_vias.rpt

# Check that every supply pin joined a net and every rail is a whole grid
check_supplies
foreach net {VDD VDD_DEC VSS} {
    set failed [catch {check_power_grid -net $net} message]
    check_report "grid of $net connected" $failed $message
}
check_stop

# Take each bump's feed points on the M9 straps of its net under the pad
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
            if {abs($strap_x - $x) > $bump_pad / 2 || $y < $strap_y0 || $y > $strap_y1} continue
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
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
