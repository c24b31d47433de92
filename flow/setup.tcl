source [file dirname [info script]]/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_libraries

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

write_db $results/1_setup.odb
