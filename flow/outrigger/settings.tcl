# Top layout settings

# Macros of the top
set top_macros {fakeram_256x128 fakeregfile_128x64}

# Floorplan: die and rows
set die_width 190.0
set die_height 480.0
set core_margin 1.08
set row_height 0.27
set tap_distance 25
set row_halo 1.08
set row_min_width 14.0

# Floorplan: partition column
set max_channel 12.0
set min_channel 8.64
set south_height 5.4
set min_north_height 25.0

# Floorplan: macro columns, snapped so that macro pins stay on M4 and M5 tracks
set macro_x_pitch 0.432
set macro_y_pitch 2.16
set macro_gap 2.16
set pin_escape 4.32
set egress_offset 12.96

# Floorplan: placement regions beside each partition
set load_width 8.64
set return_width 8.64
set test_height 4.32
set north_units {u_jtag_tap u_power_seq u_config_regs u_top_mbist}
set north_exempt {g_ingress_log g_egress_log}

# Leave free rows between each region and its partition's halo, for the wires
# that fan into 362 pins on the west edge and 157 on the east
set pin_gap 3.24

# Floorplan: pins
set pin_h_layer M4
set pin_v_layer M5
set east_pin_span 120.0

# Power grid: straps above M6 and the bump pads
set m7_width 0.544
set m7_spacing 2.16
set m7_pitch 10.8
# M8 and M9 straps stay just under the deck's largest width of 2 um, and keep
# its wide-metal spacing of 1 um
set m8_width 1.92
set m8_spacing 1.08
set m8_pitch 9.0
set m9_width 1.92
set m9_spacing 1.08
set m9_pitch 6.0
set engine_m8_pitch 6.0
set engine_m7_pitch 1.92
set engine_m7_spacing 0.416
set memory_m5_width 0.216
set memory_m5_pitch 2.16
set memory_m6_width 0.576
set memory_m6_pitch 4.32
set memory_m7_pitch 4.32
set bump_pad 25.0
set source_step 1.6

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set max_utilization 0.60
