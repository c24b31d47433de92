source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
# the routed database of the flow, or of the ECO stage
set from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "7_groute"}]
set to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "8_route"}]
open_clocked_stage $from
set_thread_count $::env(ROUTE_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 {*}$::env(DETAILED_ROUTE_ARGS)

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

write_db $results/$to.odb
write_def $results/$to.def
write_verilog -remove_cells [concat $fillers [lmap flavour $::env(VT_LIST) { string cat TAPCELL_ASAP7_75t_ [string range $flavour 0 end-2] }]] $results/$to.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$to.spef
read_spef $results/$to.spef
report_stage_timing $to
report_clock_skew > $reports/$to.skew.rpt
report_clock_skew -hold >> $reports/$to.skew.rpt
