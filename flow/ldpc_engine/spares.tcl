# Engine partition spare cells

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
set engine_dir $::env(ENGINE_DIR)
set macro fakeregfile_128x64
set_thread_count $::env(THREADS)

# Group content, read from the partition's synthesized cell mix, SLVT so that
# a fix can sit on the partition's worst path; the ties never switch
set spare_prefix spare_
set spare_cells {
    INVx2_ASAP7_75t_SL 2
    NAND2x1_ASAP7_75t_SL 1
    NOR2x1_ASAP7_75t_SL 1
    AOI21x1_ASAP7_75t_SL 1
    OAI22x1_ASAP7_75t_SL 1
    XOR2x2_ASAP7_75t_SL 1
    AO22x1_ASAP7_75t_SL 1
    AO32x1_ASAP7_75t_SL 1
    BUFx4_ASAP7_75t_SL 1
    SDFHx1_ASAP7_75t_SL 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Grid: 47 groups of 1.516 um2 are 2% of the release 1.0 cell area
set spare_groups 47
set spare_pitch 16.2
set spare_halo 1.08
set spare_channel 9.0
set spare_region_gap 0.0
set spare_dense_units {rotated_c3* shift_c2* next_c3* g_lane*}

read_physical $macro
read_corner SS $macro
read_db $engine_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the rotators and scorers in a trial placement, which is then dropped
if {$::env(SPARE_STEP) eq "query"} {
    global_placement -density 0.62 -pad_left 1 -pad_right 1
    spare_write_density $engine_dir/spare_density.txt
    exit 0
}

# Place and fix the groups ahead of the signal placement
spare_place_groups $engine_dir/spare_density.txt $engine_dir/spares.txt
global_connect
check_supplies
check_stop

write_db $engine_dir/spares.odb
write_def $engine_dir/spares.def
