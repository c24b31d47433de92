source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
open_stage 4_scan
set_dont_use $::env(DONT_USE)

# signal layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global placement from the start places of the floorplan's units
source [file dirname [info script]]/guides.tcl
global_placement -skip_initial_place -timing_driven -density 0.60
estimate_parasitics -placement
report_stage_timing 5_1_global_place

source [file dirname [info script]]/stitch.tcl

# ports, electrical limits and the trees of the resets and of scan_en
foreach flavour $::env(VT_LIST) {
    set suffix [string range $flavour 0 end-2]
    repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$suffix/L
    repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$suffix/H
}
buffer_ports
repair_design -case_ports

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 5_2_detail_place

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
