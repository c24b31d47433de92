source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pins.tcl
open_stage 1_setup

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# area of the netlist, for the log
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die and core
# The outline is frozen with the RTL (commit 474ba5d) and is the budget of the top floorplan, so a new synthesis or an
# ECO does not move it. The specification (Floorplan) derives it from that synthesis: 1.5:1 at 53% starting utilization,
# four stripes of whole row pairs and a core width on both the site and the M5 pitch. The floorplan check compares the
# starting utilization of the netlist as built with 53%.
set margin 2.16
set stripe_height 41.04
set core_width 108.0
set core_height [expr {4 * $stripe_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# register files
# each stripe holds one pipeline: bank 0 mirrored with its pins east, the stage A channel, and bank 1 with its pins west;
# 40% of the logic width lies west of bank 0, for the input registers, stage L and the lookup state
set channel 20.0
set west_share 0.40
set halo_x 1.08
set halo_y 0.54
set placed {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_pipe(\d)\D.*u_bank(\d)} $name -> pipe bank] || $pipe > 3 || $bank > 1 || [dict exists $placed $pipe,$bank]} {
        error "floorplan: no place for macro $name"
    }
    dict set placed $pipe,$bank $name
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set logic_width [expr {$core_width - 2 * $width - $channel}]
    set x [snap [expr {$margin + $west_share * $logic_width}] 0.054]
    if {$bank} {
        set x [snap [expr {$x + $width + $channel}] 0.054]
    }
    set stripe_bottom [expr {$core_top - ($pipe + 1) * $stripe_height}]
    # 2.16 um is a whole number of rows and of M4 tracks, so the pins of every bank lie on tracks
    set y [snap [expr {$stripe_bottom + ($stripe_height - $height) / 2.0}] 2.16]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$bank ? "R0" : "MY"}] -exact
    $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 8} {
    error "floorplan: found [dict size $placed] register files, not 8"
}

# rows, keep-outs and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# pins
# updates on the west and results on the east, each pipeline within its own stripe and pipeline 0 at the north
foreach pipe {0 1 2 3} {
    set top [expr {$core_top - $pipe * $stripe_height - 2.0}]
    set bottom [expr {$top - $stripe_height + 4.0}]
    place_row [update_pins $pipe] M4 west $top $bottom
    place_row [result_pins $pipe] M4 east $top $bottom
}

# AXI along the north edge, writes west and reads east of the clocks and resets at the centre
set centre [expr {$die_width / 2.0}]
place_row [axi_write_pins] M5 north $margin [expr {$centre - 4.0}]
place_row [clock_pins] M5 north [expr {$centre - 1.5}] [expr {$centre + 1.5}]
place_row [axi_read_pins] M5 north [expr {$centre + 4.0}] [expr {$die_width - $margin}]

place_row [scan_pins] M5 south $margin [expr {$die_width - $margin}]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
