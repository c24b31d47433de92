set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
    global platform
    foreach vt $::env(VT_LIST) {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

proc read_constraints {} {
    global platform
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    source $platform/setRC.tcl
    # the platform leaves the mesh layers without resistance, which stops the grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name} {
    global results
    read_libraries
    read_db $results/$name.odb
    read_constraints
}
