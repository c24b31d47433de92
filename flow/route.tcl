source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
open_clocked_stage 7_groute
set_thread_count $::env(ROUTE_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 {*}$::env(DETAILED_ROUTE_ARGS)

# fill
# filler cells of every flavour alone, since decap cells carry metal that could come too near the routed wires
set fillers {}
foreach flavour $::env(VT_LIST) {
    set suffix [string range $flavour 0 end-2]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $results/8_route.odb
write_def $results/8_route.def
write_verilog -remove_cells [concat $fillers [lmap flavour $::env(VT_LIST) { string cat TAPCELL_ASAP7_75t_ [string range $flavour 0 end-2] }]] $results/8_route.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
read_spef $results/8_route.spef
report_stage_timing 8_route
report_clock_skew > $reports/8_route.skew.rpt
report_clock_skew -hold >> $reports/8_route.skew.rpt
