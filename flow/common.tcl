set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

proc read_corner {tag args} {
    global platform
    foreach vt $::env(VT_LIST) {
        read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the register file has one view, which serves both corners
    foreach macro $::env(MACROS) {
        read_liberty {*}$args $platform/lib/NLDM/$macro.lib
    }
}

proc read_libraries {} {
    read_corner SS
}

# slow and fast corners, from the clock tree on
proc read_corners {} {
    define_corners slow fast
    read_corner SS -corner slow
    read_corner FF -corner fast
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

# stages behind the clock tree read both corners and count port budgets from the mean arrival at the registers, and
# scan_en is left free so that the shift paths get hold repair too
proc open_clocked_stage {name} {
    global results
    read_corners
    read_db $results/$name.odb
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_wire_rc -clock -layer M5
}
