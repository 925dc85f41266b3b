# Shared by every stage script

proc read_libraries {} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
        }
    }
    # The SRAM views are in ns and pF, so they come after the cells, which set ps and fF.
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        read_liberty $lib_dir/$sram.lib
    }
}

proc read_constraints {} {
    if {[llength $::env(SDC_FILES)] == 0} {
        error "no constraint files"
    }
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
}

# M1 holds only the cell pins and rails, and M8 and M9 carry power from the top.
proc set_signal_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_stage {name} {
    read_db $::env(RESULTS_DIR)/$name.odb
    set_signal_layers
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

set_thread_count $::env(THREADS)
