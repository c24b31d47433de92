set platform $::env(PLATFORM_DIR)
set design $::env(CHECK_DB)
set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

if {![file isfile $design] || ![file isfile $::env(NETLIST)]} {
    puts "check_floorplan: FAIL, $design or $::env(NETLIST) is missing"
    exit 1
}
if {[string match *.def $design]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design
} else {
    read_db $design
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# outline: frozen with the RTL at 112.320 x 168.480 um, 1.5 times as tall as wide within 0.5%, and the core 2.16 um inside
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round(112.320 * $dbu) && [$die dy] == round(168.480 * $dbu)}]
set inset [expr {round(2.16 * $dbu)}]
set core_frozen [expr {[$core xMin] == $inset && [$core yMin] == $inset && [$core xMax] == [$die xMax] - $inset && [$core yMax] == [$die yMax] - $inset}]
verdict outline [expr {$frozen && $core_frozen && abs($aspect - 1.5) <= 0.0075}] \
    [format "die %.3f x %.3f um (frozen: 112.320 x 168.480), core %.3f x %.3f um at %.3f %.3f, height over width %.4f" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] $aspect]

# starting utilization of the netlist as built: its cells and the macros over the frozen core, 53% within one point; further
# off, the synthesis no longer fits the outline that the specification derived from the frozen RTL
set netlist_cells {}
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master]} {
        dict incr netlist_cells $master
    }
}
close $channel
set cell_area 0.0
dict for {name count} $netlist_cells {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
        set cell_area [expr {$cell_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "starting utilization %.2f%% against 53%% (%.1f um2 of cells and macros in the netlist as built, frozen core %.1f um2)" $utilization $cell_area $core_area]

# register files: one pipeline a stripe, pipeline 0 at the north; bank 0 mirrored west of bank 1, both at the stripe's centre,
# with at least 15 um of rows between their halos
set halo_x 1.08
set halo_y 0.54
set stripe [expr {[$core dy] / 4.0}]
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {$master ne "fakeregfile_64x64" || ![regexp {u_pipe(\d)\D.*u_bank(\d)} [$inst getName] -> pipe bank]} {
        verdict macros 0 "unexpected macro [$inst getName] ($master)"
        continue
    }
    dict set banks $pipe,$bank $inst
}
verdict macro_count [expr {[dict size $banks] == 8}] "[dict size $banks] register files"
foreach pipe {0 1 2 3} {
    if {![dict exists $banks $pipe,0] || ![dict exists $banks $pipe,1]} continue
    set west [dict get $banks $pipe,0]
    set east [dict get $banks $pipe,1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    verdict "pipe$pipe orientation" [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "bank 0 [$west getOrient], bank 1 [$east getOrient]"
    set channel_width [expr {[um [$east_box xMin]] - [um [$west_box xMax]] - 2 * $halo_x}]
    verdict "pipe$pipe channel" [expr {$channel_width >= 15.0}] [format "%.2f um of rows between the halos" $channel_width]
    set top [expr {[$core yMax] - $pipe * $stripe}]
    set centre [expr {$top - $stripe / 2.0}]
    set offset [expr {max(abs(([$west_box yMin] + [$west_box yMax]) / 2.0 - $centre), abs(([$east_box yMin] + [$east_box yMax]) / 2.0 - $centre))}]
    verdict "pipe$pipe centred" [expr {[um $offset] <= 1.1}] [format "%.2f um off the stripe's centre" [um $offset]]
    foreach inst [list $west $east] box [list $west_box $east_box] {
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        if {!$inside} {
            verdict "pipe$pipe macro" 0 "[$inst getName] lies outside the core"
        }
    }
}

# keep-outs: no cell within a macro's halo, and no row shorter than 15 um
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {key macro} $banks {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo_x * $dbu && [$box xMin] < [$keep_out xMax] + $halo_x * $dbu &&
            [$box yMax] > [$keep_out yMin] - $halo_y * $dbu && [$box yMin] < [$keep_out yMax] + $halo_y * $dbu} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells in a halo [lrange $intruders 0 2]"
set short {}
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 15.0} {
        lappend short [$row getName]
    }
}
verdict row_segments [expr {![llength $short]}] "[llength $short] rows under 15 um [lrange $short 0 2]"

# pins: side, layer and order
proc bits {name msb lsb} {
    set names {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend names "$name\[$i\]"
    }
    return $names
}
set west {}
set east {}
foreach pipe {0 1 2 3} {
    lappend west upd${pipe}_valid upd${pipe}_release {*}[bits upd${pipe}_port 3 0] {*}[bits upd${pipe}_prio 2 0] {*}[bits upd${pipe}_bytes 13 0]
    lappend east adm${pipe}_valid adm${pipe}_admit {*}[bits adm${pipe}_pool 1 0] pause${pipe}_valid {*}[bits pause${pipe}_port 3 0] \
        {*}[bits pause${pipe}_xoff 7 0] {*}[bits pause${pipe}_quanta 15 0]
}
set north [concat s_axi_awvalid s_axi_awready [bits s_axi_awaddr 15 0] s_axi_wvalid s_axi_wready [bits s_axi_wdata 31 0] \
    [bits s_axi_wstrb 3 0] s_axi_bvalid s_axi_bready [bits s_axi_bresp 1 0] clk rst_n axi_clk axi_rst_n \
    s_axi_arvalid s_axi_arready [bits s_axi_araddr 15 0] s_axi_rvalid s_axi_rready [bits s_axi_rdata 31 0] [bits s_axi_rresp 1 0]]
set south [concat scan_en [bits scan_in 7 0] [bits scan_out 7 0]]
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
foreach side {west east north south} layer {M4 M4 M5 M5} {
    set wrong {}
    set previous {}
    set unordered 0
    foreach name [set $side] {
        lassign [pin_place $name] x y pin_layer
        if {$x eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        set edge [expr {$side eq "west" ? $x - [$die xMin] : $side eq "east" ? [$die xMax] - $x : $side eq "north" ? [$die yMax] - $y : $y - [$die yMin]}]
        if {$edge > 0.2 * $dbu || $pin_layer ne $layer} {
            lappend wrong "$name at ([um $x], [um $y]) on $pin_layer"
        }
        # west and east run from north to south, north and south from west to east
        set position [expr {$side in {west east} ? -$y : $x}]
        if {$previous ne "" && $position <= $previous} {
            incr unordered
        }
        set previous $position
    }
    verdict "pins $side" [expr {![llength $wrong] && !$unordered}] "[llength [set $side]] pins on $layer, [llength $wrong] off the side [lrange $wrong 0 1], $unordered out of order"
}
foreach pipe {0 1 2 3} {
    set top [expr {[$core yMax] - $pipe * $stripe}]
    set outside 0
    foreach name [lsearch -all -inline [concat $west $east] "*${pipe}_*"] {
        lassign [pin_place $name] x y
        if {$y ne "" && ($y > $top || $y < $top - $stripe)} {
            incr outside
        }
    }
    verdict "pins pipe$pipe" [expr {!$outside}] "$outside update, admit or pause pins outside the stripe"
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set far 0
foreach name {clk rst_n axi_clk axi_rst_n} {
    lassign [pin_place $name] x y
    if {$x eq "" || abs($x - $centre) > 0.1 * [$die dx]} {
        incr far
    }
}
verdict "pins clocks" [expr {!$far}] "$far clock and reset pins away from the north centre"

# routing layers: signals on M1 to M7, as the flow sets them
set settings [open [file join [file dirname [info script]] .. flow place.tcl]]
regexp -line {^set_routing_layers -signal (M\d)-(M\d)} [read $settings] -> low high
close $settings
verdict routing_layers [expr {[info exists high] && [string range $high 1 end] <= 7 && [string range $low 1 end] >= 1}] "flow setting [expr {[info exists high] ? "$low-$high" : "missing"}]"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    incr high_wires
                }
            }
        }
    }
}
verdict signal_pins [expr {!$high_wires}] "$high_wires signal pins above M7"

# scan: every flip-flop a scan flip-flop, on one of eight chains of one clock each, of even length within a clock
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                        set port [clock_port [$input getNet]]
                    }
                }
            }
        }
    }
    set clock_of_net($net) $port
}
# spare flip-flops (spare_*) are tied low and belong to no chain: they are counted apart
set flops {}
set plain {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match SDFH* $master]} {
            dict set spare_flops [$inst getName] 0
        }
    } elseif {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {![llength $plain] && [dict size $flops]}] \
    "[dict size $flops] scan flip-flops, [llength $plain] plain, [dict size $spare_flops] spare flip-flops left out"
# loads of a net seen through buffers and the inverters that repair adds in pairs: {pin ITERM} or {port NAME}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[loads [$output getNet]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    return $found
}
set chains {}
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set end "nothing"
    set ports {}
    while {$net ne "NULL"} {
        set found [loads $net]
        set next {}
        foreach load $found {
            lassign $load kind object
            if {$kind ne "pin" || [[$object getMTerm] getName] ne "SI"} continue
            set name [[$object getInst] getName]
            if {[dict exists $flops $name]} {
                lappend next [$object getInst]
            } elseif {[dict exists $spare_flops $name]} {
                dict set spare_flops $name 1
            }
        }
        if {[llength $next] != 1} {
            set ports [lmap load $found { if {[lindex $load 0] ne "port"} continue; lindex $load 1 }]
            set end [expr {[llength $next] > 1 ? "a fork of [llength $next] scan inputs" : [llength $ports] ? [join $ports] : "nothing"}]
            break
        }
        set inst [lindex $next 0]
        if {[dict get $flops [$inst getName]]} {
            set end "a loop at [$inst getName]"
            break
        }
        dict set flops [$inst getName] 1
        incr length
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $index [list $length [dict keys $clocks] $end]
    # the last flip-flop may also drive a functional output
    verdict "chain $index" [expr {$length > 0 && [dict size $clocks] == 1 && ![string match "a *" $end] && "scan_out\[$index\]" in $ports}] \
        "$length flip-flops, clock [join [dict keys $clocks] {, }], ends at $end"
}
set unchained [llength [lmap {name on} $flops { if {$on} continue; set name }]]
set spares_chained [lmap {name on} $spare_flops { if {!$on} continue; set name }]
verdict chain_cover [expr {!$unchained && ![llength $spares_chained]}] \
    "$unchained scan flip-flops on no chain, [llength $spares_chained] spare flip-flops on a chain [lrange $spares_chained 0 1]"
foreach clock {clk axi_clk} {
    set lengths [lmap {index chain} $chains { if {[lindex $chain 1] ne $clock} continue; lindex $chain 0 }]
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        verdict "chains $clock" [expr {$spread <= 1}] "[llength $lengths] chains of [join $lengths {, }]"
    }
}

# spare cells (SPARE_CELLS builds only): every group holds the mix, all RVT, with every input on its own group's tie
# and every output open, on no clock net, fixed in place, the gates and ties dont_touch, and every row site within
# 20 um (Manhattan, to the cell's centre) of a spare of each kind
set spare_mix {INVx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO22x1 1 AOI22x1 1 XOR2x1 1 BUFx4f 1 SDFHx1 2 ICGx1 1}
set spare_limit 20.0
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
set spare_step [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""}]
if {!$spare_step} {
    verdict spares [expr {![dict size $spare_groups]}] "[dict size $spare_groups] spare groups in a build without the spare step"
} else {
    set wrong_mix {}
    set wrong_ties {}
    set open_faults {}
    set clocked {}
    set unfixed {}
    set touch_faults {}
    set kind_count {}
    set centres {}
    dict for {group cells} $spare_groups {
        set counts {}
        set tie ""
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {![regexp {^(\w+)_ASAP7_75t_R$} $master -> kind]} {
                lappend wrong_mix "[$inst getName] is $master"
                continue
            }
            dict incr counts $kind
            if {$kind eq "TIELOx1"} {
                set tie $inst
            } else {
                dict incr kind_count $kind
                set box [$inst getBBox]
                dict lappend centres $kind [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend unfixed "[$inst getName] [$inst getPlacementStatus]"
            }
            if {[$inst isDoNotTouch] != ![string match SDFH* $kind]} {
                lappend touch_faults [$inst getName]
            }
        }
        foreach {kind count} [concat $spare_mix TIELOx1 1] {
            set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            if {$found != $count} {
                lappend wrong_mix "group $group holds $found $kind"
            }
        }
        if {[dict size $counts] != [llength $spare_mix] / 2 + 1} {
            lappend wrong_mix "group $group holds [dict keys $counts]"
        }
        set low [expr {$tie eq "" ? "NULL" : [[$tie findITerm L] getNet]}]
        if {$low ne "NULL" && [llength [$low getBTerms]]} {
            lappend wrong_ties "[$low getName] reaches a port"
        }
        if {$low ne "NULL"} {
            foreach iterm [$low getITerms] {
                if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
                    lappend wrong_ties "[$low getName] reaches [[$iterm getInst] getName]"
                }
            }
        }
        foreach inst $cells {
            if {$inst eq $tie} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin "[$inst getName]/[$mterm getName]"
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    lappend clocked $pin
                }
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$net ne "NULL"} {
                        lappend open_faults "$pin drives [$net getName]"
                    }
                } elseif {$low eq "NULL" || $net ne $low} {
                    lappend wrong_ties "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                }
            }
        }
    }
    set mix_text [join [lmap {kind count} $spare_mix { format "%s %d" $kind [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}] }] {, }]
    verdict spare_mix [expr {[dict size $spare_groups] && ![llength $wrong_mix]}] \
        "[dict size $spare_groups] groups, [tcl::mathop::+ 0 {*}[dict values $kind_count]] spare cells ($mix_text) [lrange $wrong_mix 0 2]"
    verdict spare_ties [expr {![llength $wrong_ties]}] "[llength $wrong_ties] spare inputs or tie nets off their group's tie [lrange $wrong_ties 0 2]"
    verdict spare_outputs [expr {![llength $open_faults]}] "[llength $open_faults] spare outputs connected [lrange $open_faults 0 2]"
    verdict spare_clocks [expr {![llength $clocked]}] "[llength $clocked] spare pins on a clock net [lrange $clocked 0 2]"
    verdict spare_fixed [expr {![llength $unfixed] && ![llength $touch_faults]}] \
        "[llength $unfixed] spares not fixed [lrange $unfixed 0 1], [llength $touch_faults] with dont_touch other than gates, clock gates and ties alone [lrange $touch_faults 0 1]"

    # The distance along a row to the nearest spare is the lower envelope of one cone a spare, so its maximum lies at a
    # row end or where the cones of two neighbours cross, once the cones that another covers are dropped.
    proc row_worst {x0 x1 y centres} {
        set cones {}
        foreach centre $centres {
            lassign $centre cx cy
            set rise [expr {abs($y - $cy)}]
            if {$rise < 60.0} {
                lappend cones [list $cx $rise]
            }
        }
        if {![llength $cones]} {
            return [list 60.0 $x0]
        }
        set kept {}
        set reach {}
        foreach cone [lsort -real -index 0 $cones] {
            lassign $cone cx rise
            if {$reach ne "" && $reach + $cx <= $rise} continue
            lappend kept $cone
            if {$reach eq "" || $rise - $cx < $reach} {
                set reach [expr {$rise - $cx}]
            }
        }
        set cones {}
        set reach {}
        foreach cone [lreverse $kept] {
            lassign $cone cx rise
            if {$reach ne "" && $reach - $cx <= $rise} continue
            set cones [linsert $cones 0 $cone]
            if {$reach eq "" || $rise + $cx < $reach} {
                set reach [expr {$rise + $cx}]
            }
        }
        set candidates [list $x0 $x1]
        foreach left [lrange $cones 0 end-1] right [lrange $cones 1 end] {
            set x [expr {([lindex $left 0] + [lindex $right 0] + [lindex $right 1] - [lindex $left 1]) / 2.0}]
            if {$x > $x0 && $x < $x1} {
                lappend candidates $x
            }
        }
        set worst -1.0
        foreach x $candidates {
            set distance 1e9
            foreach cone $cones {
                set distance [expr {min($distance, abs($x - [lindex $cone 0]) + [lindex $cone 1])}]
            }
            if {$distance > $worst} {
                set worst $distance
                set worst_x $x
            }
        }
        list $worst $worst_x
    }
    set far {}
    set worst_of {}
    foreach {kind count} $spare_mix {
        set kind_centres [expr {[dict exists $centres $kind] ? [dict get $centres $kind] : {}}]
        set worst {-1 0 0}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set x0 [expr {([$box xMin] + $site_width / 2.0) / $dbu}]
            set x1 [expr {([$box xMax] - $site_width / 2.0) / $dbu}]
            lassign [row_worst $x0 $x1 $y $kind_centres] distance x
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance $x $y]
            }
        }
        dict set worst_of $kind $worst
        if {[lindex $worst 0] > $spare_limit} {
            lappend far [format "%s %.2f um at (%.2f, %.2f)" $kind {*}$worst]
        }
    }
    set overall [lindex [lsort -real -decreasing -index 1 [lmap {kind worst} $worst_of { list $kind [lindex $worst 0] }]] 0]
    verdict spare_distance [expr {![llength $far]}] [format "worst %.2f um (%s) against %.0f um, %d kinds over it %s" \
        [lindex $overall 1] [lindex $overall 0] $spare_limit [llength $far] [lrange $far 0 1]]
    set report [open [file rootname $design].spare_distance.txt w]
    puts $report "kind worst_um x_um y_um"
    dict for {kind worst} $worst_of {
        puts $report [format "%s %.2f %.2f %.2f" $kind {*}$worst]
    }
    close $report
}

# threshold flavours: SLVT at most 28% of the cells
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts [expr {[string match *_SL [$master getName]] ? "slvt" : "other"}]
}
set slvt [expr {[dict exists $counts slvt] ? [dict get $counts slvt] : 0}]
set share [expr {100.0 * $slvt / ($slvt + [dict get $counts other])}]
verdict slvt [expr {$share <= 28.0}] [format "%.1f%% of %d cells" $share [expr {$slvt + [dict get $counts other]}]]

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"
