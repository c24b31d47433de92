set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set top $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# slow corner in every flavour, macros last
set libs {}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_LIST) {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend lefs $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    lappend libs $platform/lib/NLDM/$macro.lib
    lappend lefs $platform/lef/$macro.lef
}
read_liberty $libs
read_lef $lefs
source $platform/setRC.tcl

# cells without a scan twin, the platform's congestion list, and scan flops and gates that later steps place
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay one to one with the RTL for the sign-off's register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESETS)

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# clock gates are instantiated by the RTL and stay, also where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results > $out/results.rpt

# cells and area by threshold flavour
array set count {}
array set area {}
foreach cell [get_cells *] {
    set flavour macro
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour
    incr count($flavour)
    set area($flavour) [expr {[info exists area($flavour)] ? $area($flavour) + [get_property $cell area] : [get_property $cell area]}]
}
set table [open $out/flavours.rpt w]
puts $table [format "%-8s %8s %10s" flavour cells area_um2]
foreach flavour [lsort [array names count]] {
    puts $table [format "%-8s %8d %10.1f" $flavour $count($flavour) $area($flavour)]
}
close $table
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
