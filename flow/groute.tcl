source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
open_clocked_stage 6_cts
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Over the register files, which block M1 to M4, M6 is the only horizontal layer, and the grid's via stacks from the
# macros' M5 straps to M8 already take their tracks. With the margin on M6 as well, 68 of 73 overflowed tracks lay
# there, over the banks; M6 is 25% used in all.
set_global_routing_layer_adjustment M6 0.0

global_route -congestion_report_file $reports/7_groute_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_stage_timing 7_1_groute

# repair on the routes, both corners, then route again
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/7_groute_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_stage_timing 7_2_groute_repaired
report_clock_skew > $reports/7_2_groute_repaired.skew.rpt
report_clock_skew -hold >> $reports/7_2_groute_repaired.skew.rpt

write_db $results/7_groute.odb
