# Top spare cells

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/spares.tcl
source flow/outrigger/settings.tcl
set out_dir $::env(OUTRIGGER_DIR)
set_thread_count $::env(THREADS)

# Group content, read from the top's synthesized cell mix, SLVT so that a fix
# can sit on the top's worst path; two flops, since a third of the top's
# cells are registers, and ties that never switch
set spare_prefix spare_
set spare_cells {
    INVx2_ASAP7_75t_SL 2
    NAND2x1_ASAP7_75t_SL 1
    NOR2x1_ASAP7_75t_SL 1
    AOI21x1_ASAP7_75t_SL 1
    OAI22x1_ASAP7_75t_SL 1
    XNOR2x1_ASAP7_75t_SL 1
    AO22x1_ASAP7_75t_SL 1
    AO32x1_ASAP7_75t_SL 1
    BUFx4_ASAP7_75t_SL 1
    SDFHx1_ASAP7_75t_SL 2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Grid: 68 groups of 1.895 um2 are 2% of the release 1.0 cell area
set spare_groups 68
set spare_pitch 36.0
set spare_halo $row_halo
set spare_channel $max_channel
set spare_region_gap $pin_gap
set spare_dense_units {u_dispatch* u_ingress* u_egress* u_config_regs* u_jtag_tap*}

read_physical $top_macros
read_lef $::env(ENGINE_LEF)
read_corner SS $top_macros
read_liberty $::env(ENGINE_LIB)
read_db $out_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the dispatch, FIFO, configuration and TAP cells in a trial placement, which is then dropped
if {$::env(SPARE_STEP) eq "query"} {
    global_placement -density $place_density
    spare_write_density $out_dir/spare_density.txt
    exit 0
}

# Place and fix the groups ahead of the signal placement
spare_place_groups $out_dir/spare_density.txt $out_dir/spares.txt
global_connect
check_supplies
check_stop

write_db $out_dir/spares.odb
write_def $out_dir/spares.def
