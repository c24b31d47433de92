source [file dirname [info script]]/common.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# rails stacked up to the M9 straps, which are the block's supply pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid rails -layers {M1 M2}
# four cuts a row keep the stacks' pads on M5 and M7 narrower than the deck allows (480 and 640 nm) and off the widths
# that it bars, whole multiples of 48 and 64 nm, which five cuts hit on M5
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
pdngen
pdngen -reset

# M8 straps of the mesh
# pdngen refuses M8 straps parallel to the rails, so they are drawn here, each over a rail of its own net, where the top
# via of that rail's stacks joins it to the M9 straps; the two nets lie 11 rows apart. Over the register files, which
# have no rails, the mesh's own vias join them to M9 and feed the macros, whose drop at one strap every 42 rows was 8%.
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set half_width [expr {round(0.108 * $dbu)}]
set pitch [expr {round(5.94 * $dbu)}]
foreach name {VSS VDD} start {2.7 5.67} {
    set net [$block findNet $name]
    set rails {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] 1
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    for {set y [expr {[$core yMin] + round($start * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
        if {![dict exists $rails $y]} {
            error "pdn: no $name rail under the M8 strap at [expr {$y / double($dbu)}] um"
        }
        odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    }
}

# M5 straps over each register file, down to its M4 supply pins and up to the M8 straps
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.08 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -pitch 2.016 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.114
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/3_pdn.odb
