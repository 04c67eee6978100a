# Shared synthesis settings for ASAP7

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Read the slow corner, LVT first so that flops and clock cells take it
proc read_slow_libraries {macros} {
    global nldm
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz} {
            read_liberty $nldm/asap7sc7p5t_[subst $group]
        }
    }
    foreach macro $macros {
        read_liberty $nldm/$macro.lib
    }
}

# Bar cells that layout or scan insertion cannot use
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*DC*}
}

# Keep every register of the RTL under its own name
proc keep_registers {} {
    set_design_rules -same_polarity
    set_register_policy keep
    set_keep_registers
}

# Read a file list, one source or +incdir+ a line, paths from the project root
proc read_file_list {list} {
    set sources {}
    set includes {}
    set handle [open $list]
    foreach line [split [read $handle] "\n"] {
        regsub {(//|#).*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
            lappend includes {*}[split [string trimright $folder +] +]
        } elseif {[regexp {^-I(.*)$} $line -> folder]} {
            lappend includes [string trim $folder]
        } else {
            lappend sources $line
        }
    }
    close $handle
    foreach folder $includes {
        read_rtl -include $folder
    }
    return $sources
}

# Keep the instantiated clock gates, also those that are always enabled
proc keep_clock_gates {} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    puts "synthesis: [llength $gates] clock gates kept"
    if {[llength $gates]} {
        set_dont_touch $gates
    }
}
