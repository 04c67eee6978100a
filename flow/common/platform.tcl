# ASAP7 libraries for layout

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set core_site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Read technology, cells of every threshold and the macros
proc read_physical {macros} {
    global platform vt_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# Read one corner (SS, FF or TT); the macros have a typical view only
proc read_corner {corner macros} {
    global nldm vt_names
    foreach vt $vt_names {
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macros {
        read_liberty $nldm/$macro.lib
    }
}

# Set wire values and layers for estimates
proc set_wires {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
}
