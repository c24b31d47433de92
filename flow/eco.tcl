source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
read_corners
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $reports/eco_changes.rpt w]

# names as the base database holds them: hierarchical names keep their brackets escaped
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco: no [string tolower $kind] $name in the base"
}
proc patch_net {reference} {
    lassign $reference kind name
    if {$kind eq "new"} {
        return [[ord::get_db_block] findNet $name]
    }
    find_object Net $name
}

# the base as it was
set base_cells {}
set dead_before {}
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
        return 0
    }
    expr {![regexp {^(SDFH|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}
}
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [[$inst getMaster] getName]
    dict set base_places [$inst getName] [$inst getLocation]
    if {[is_logic $inst] && [drives_nothing $inst]} {
        lappend dead_before [$inst getName]
    }
}

remove_fillers
global_route -start_incremental

# new nets and gates
set touched {}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin reference} $pins {
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend new_cells $inst
}

# leaves of each clock's tree, and the plain flip-flops that hang on them
set leaves {}
set flops {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(clk|axi_clk)$} [$net getName] -> clock]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves $clock [list $net {*}[[$iterm getInst] getLocation]]
            } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend flops $clock [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
            }
        }
    }
}
proc nearest {candidates x y} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate object cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $object
        }
    }
    return $found
}


# new registers and clock gates, each on the nearest leaf of its clock's tree
set new_sequential {}
foreach entry [lsort -index 2 $eco_sequential] {
    lassign $entry name master kind pins clock
    set instance_name [string map {[ \\[ ] \\]} $name]
    if {$kind eq "reg"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            error "eco: register $name is a $master, which has no scan twin"
        }
        set master SDFHx${drive}_ASAP7_75t_$flavour
    } elseif {[regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(\w+)$} $master -> dc flavour]} {
        # a new clock gate drives its registers without a tree of its own
        set master ICGx4_ASAP7_75t_$flavour
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $instance_name]
    dict for {pin reference} $pins {
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend new_sequential [list $inst $kind $clock]
}
# reconnections
foreach change $eco_reconnect {
    lassign $change name pin reference
    set inst [find_object Inst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
    }
    $iterm disconnect
    set net [patch_net $reference]
    $iterm connect $net
    dict set touched [$net getName] $net
}

# new cells go where their connections pull them, while release 1.0's cells stay: first each takes the mean place of
# the pins that it shares nets with, each pin of a net of n pins weighing 1/(n-1), over passes in which the new cells
# move together; then each moves to the median of its nets' spans, the place that gives its nets the least length
# with the others where they are. Their nets are final by now (gates, registers and reconnections), and clock and
# scan pins, joined below, don't pull. A cell that nothing placed reaches stops the stage.
proc widen {span x y} {
    if {![llength $span]} {
        return [list $x $x $y $y]
    }
    lassign $span x_min x_max y_min y_max
    list [expr {min($x_min, $x)}] [expr {max($x_max, $x)}] [expr {min($y_min, $y)}] [expr {max($y_max, $y)}]
}
# the places found so far of a net's new cells other than inst (once: a cell may sit on a net by two pins)
proc placed_others {movable inst place} {
    set found {}
    set skipped 0
    foreach other $movable {
        if {$other eq $inst && !$skipped} {
            set skipped 1
            continue
        }
        if {[dict exists $place $other]} {
            lappend found [dict get $place $other]
        }
    }
    return $found
}
proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}
proc place_new {insts} {
    set block [ord::get_db_block]
    set is_new {}
    foreach inst $insts {
        dict set is_new $inst 1
    }
    # each net's release 1.0 pins as a sum of places, and its new pins
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $nets $net]} continue
            set sum_x 0.0
            set sum_y 0.0
            set fixed 0
            set movable {}
            set span {}
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $is_new $neighbour]} {
                    lappend movable $neighbour
                } elseif {[$neighbour isPlaced]} {
                    set box [$neighbour getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    set span [widen $span $x $y]
                    incr fixed
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    set span [widen $span $x $y]
                    incr fixed
                }
            }
            dict set nets $net [list $sum_x $sum_y $fixed $movable $span]
        }
    }
    set place {}
    for {set pass 0} {$pass < 60} {incr pass} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $nets $net]} continue
                lassign [dict get $nets $net] net_x net_y fixed movable
                set pins [expr {$fixed + [llength $movable]}]
                if {$pins < 2} continue
                set share [expr {1.0 / ($pins - 1)}]
                set x [expr {$net_x * $share}]
                set y [expr {$net_y * $share}]
                set count $fixed
                foreach position [placed_others $movable $inst $place] {
                    lassign $position other_x other_y
                    set x [expr {$x + $other_x * $share}]
                    set y [expr {$y + $other_y * $share}]
                    incr count
                }
                if {$count} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    set weight [expr {$weight + $count * $share}]
                }
            }
            if {$weight > 0} {
                dict set place $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
            }
        }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach inst $insts {
            if {![dict exists $place $inst]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $nets $net]} continue
                lassign [dict get $nets $net] - - - movable span
                foreach position [placed_others $movable $inst $place] {
                    set span [widen $span {*}$position]
                }
                if {[llength $span]} {
                    lassign $span x_min x_max y_min y_max
                    lappend xs $x_min $x_max
                    lappend ys $y_min $y_max
                }
            }
            if {[llength $xs]} {
                dict set place $inst [list [median $xs] [median $ys]]
            }
        }
    }
    foreach inst $insts {
        if {![dict exists $place $inst]} {
            error "eco: [$inst getName] shares no net with a placed cell"
        }
        lassign [dict get $place $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
}
place_new [concat $new_cells [lmap entry $new_sequential { lindex $entry 0 }]]

# the synthesis of the change gives its cells the smallest drive, though some drive a signal across a pipeline's ports;
# a new cell with more than ECO_FANOUT loads takes the strongest drive of its kind, so that the repair need not buffer
# the net for its load alone
proc strongest {master} {
    set db [ord::get_db]
    if {![regexp {^(.*)x(\d+|\d+p\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> kind drive suffix flavour]} {
        return $master
    }
    foreach candidate {4 3 2} {
        set stronger [$db findMaster ${kind}x${candidate}${suffix}_$flavour]
        if {$stronger eq "NULL"} {
            set stronger [$db findMaster ${kind}x${candidate}_$flavour]
        }
        if {$stronger ne "NULL"} {
            return $stronger
        }
    }
    return $master
}
set strengthened 0
foreach inst [concat $new_cells [lmap entry $new_sequential { lindex $entry 0 }]] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getITerms]] - 1 > $::env(ECO_FANOUT)} {
            set stronger [strongest [$inst getMaster]]
            if {$stronger ne [$inst getMaster]} {
                $inst swapMaster $stronger
                incr strengthened
            }
        }
    }
}
puts "eco: $strengthened new cells with more than $::env(ECO_FANOUT) loads take a stronger drive"

# a leaf of the tree takes at most ECO_LEAF_SINKS new registers or clock gates: with all sixteen of pipeline 0 on one
# leaf (31 sinks in place of 17), the worst hold path at the sign-off, a scan path that ends on that leaf, fell to +5.9 ps
set leaf_added {}
proc nearest_leaf {candidates x y} {
    global leaf_added
    set best ""
    foreach candidate $candidates {
        lassign $candidate net cx cy
        if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $::env(ECO_LEAF_SINKS)} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $net
        }
    }
    if {$best eq ""} {
        error "eco: every leaf has taken $::env(ECO_LEAF_SINKS) new sinks"
    }
    dict incr leaf_added $found
    return $found
}

# scan chains of the base, traced from each scan input through buffers to its scan output
proc chain_next {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}
set chain_of {}
set chain_length {}
set chain_clock {}
set base_chains [open $::env(ECO_BASE_CHAINS)]
gets $base_chains
while {[gets $base_chains line] >= 0} {
    lassign $line index clock
    dict set chain_clock $index $clock
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {[lindex [set next [chain_next $net]] 0] eq "flop"} {
        dict set chain_of [[lindex $next 1] getName] $index
        incr length
        set net [[[lindex $next 1] findITerm QN] getNet]
    }
    dict set chain_length $index $length
}
close $base_chains

# scan: each new flip-flop goes just ahead of the nearest plain flip-flop of its clock on one of that clock's
# shortest chains, so that the chains stay within one flip-flop of each other, and takes that flip-flop's scan enable
# (taking that flip-flop's leaf as well drew clock wires across the pipeline, over the clock slew limit)
proc scan_place {inst domain x y} {
    global chain_length chain_clock chain_of flops touched log
    set shortest ""
    dict for {index length} $chain_length {
        if {[dict get $chain_clock $index] eq $domain && ($shortest eq "" || $length < $shortest)} {
            set shortest $length
        }
    }
    set candidates {}
    foreach candidate [dict get $flops $domain] {
        set flop [lindex $candidate 0]
        if {[dict exists $chain_of [$flop getName]] && [dict get $chain_length [dict get $chain_of [$flop getName]]] == $shortest} {
            lappend candidates $candidate
        }
    }
    set next [nearest $candidates $x $y]
    set index [dict get $chain_of [$next getName]]
    dict incr chain_length $index
    dict set chain_of [$inst getName] $index
    set chain_net [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $chain_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    set enable [[$next findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    foreach net [list $chain_net [[$inst findITerm QN] getNet] $enable] {
        dict set touched [$net getName] $net
    }
    puts $log "chain [$inst getName] ahead of [$next getName]"
    return $next
}

# clock gates come first, so that a register behind a new gate finds its clock through it
set domain_of {}
dict for {clock list} $leaves {
    foreach leaf $list {
        dict set domain_of [[lindex $leaf 0] getName] $clock
    }
}
foreach entry $new_sequential {
    lassign $entry inst kind clock
    lassign [$inst getLocation] x y
    lassign $clock source reference
    switch $source {
        tree {
            set clock_net [nearest_leaf [dict get $leaves $reference] $x $y]
            set domain $reference
        }
        net {
            set clock_net [patch_net $reference]
            set domain ""
            foreach iterm [$clock_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate_clock [[[$iterm getInst] findITerm CLK] getNet]
                    if {$gate_clock ne "NULL" && [dict exists $domain_of [$gate_clock getName]]} {
                        set domain [dict get $domain_of [$gate_clock getName]]
                    }
                }
            }
            if {$domain eq ""} {
                error "eco: no clock domain found behind [$clock_net getName]"
            }
        }
        default {
            error "eco: [$inst getName] is clocked by kept gate $reference, which the stage does not handle"
        }
    }
    [$inst findITerm CLK] connect $clock_net
    dict set touched [$clock_net getName] $clock_net
    dict set domain_of [$clock_net getName] $domain
    dict set sequential_domain [$inst getName] $domain
    puts $log "clock [$inst getName] [$clock_net getName]"
}
foreach entry $new_sequential {
    lassign $entry inst kind clock
    if {$kind ne "reg"} continue
    lassign [$inst getLocation] x y
    scan_place $inst [dict get $sequential_domain [$inst getName]] $x $y
}



# logic that the change leaves without loads
set removed {}
set removed_masters {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {[is_logic $inst] && [dict exists $base_cells [$inst getName]] && [$inst getName] ni $dead_before
            && [drives_nothing $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
        lappend removed [$inst getName]
        dict incr removed_masters [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
    }
}
set floating 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr floating
    }
}
foreach name $removed {
    puts $log "removed $name"
}
puts "eco: [llength $eco_cells] gates and [llength $eco_sequential] registers and clock gates added,\
    [llength $eco_reconnect] pins reconnected, [llength $removed] cells removed, $floating nets left empty"

# only new cells move: the base is locked while they are legalized
proc legalize {} {
    global base_cells base_places
    # a base cell that a repair step shifted goes back to its place, and the new cells make room
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $base_places $name] && [$inst getLocation] ne [dict get $base_places $name]} {
            $inst setLocation {*}[dict get $base_places $name]
            incr restored
        }
    }
    if {$restored} {
        puts "eco: $restored base cells put back where they stood"
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
global_connect
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_stage_timing eco_patched

# The register files' read data feeds stage A's new logic, while the paths into them have over 700 ps to spare.
# Where paths from a register file miss, its clock buffer takes its clock one level further up the tree.
proc pull_register_file_clocks {} {
    global log
    set pulled 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_clock_buffer [$inst getName]]} continue
        set macro [get_cells -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] \
            -filter "ref_name != [[$inst getMaster] getName]"]
        set paths [find_timing_paths -from $macro -sort_by_slack -group_path_count 1]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} continue
        set input [$inst findITerm A]
        set parent [$input getNet]
        set upper ""
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$upper eq "" || $upper eq "NULL" || [llength [$upper getBTerms]]} continue
        $input disconnect
        $input connect $upper
        puts $log "register file clock [$inst getName] [$parent getName] -> [$upper getName]"
        puts "eco: [$inst getName] takes its clock from [$upper getName] in place of [$parent getName]"
        incr pulled
    }
    return $pulled
}

# repair of the patch: base cells are neither resized nor moved, and only the patch's nets (new, or base nets whose
# pins it changed) and the repair's own take buffers, so that paths that the patch doesn't reach keep release 1.0's
# cells, whose hold slack at the repair's margin is the base's own and not the patch's to mend; the wires of the nets
# that the repair changes go
proc repair_patch {} {
    global base_cells base_nets touched repair_cells
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[dict exists $base_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $base_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design
    repair_timing -setup -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
    foreach net $held {
        $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        if {![dict exists $before [$inst getName]]} {
            incr repair_cells
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                }
            }
        }
    }
}

proc reroute {} {
    global reports
    legalize
    global_connect
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
}

# up to three rounds, each on the routes of the last, while they gain
set repair_cells 0
set last ""
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    pull_register_file_clocks
    estimate_parasitics -global_routing
    repair_patch
    reroute
    set slack [worst_slack -max]
    puts "eco: repair round $round, worst setup slack [format %.1f $slack] ps"
    if {$slack >= 0 || ($last ne "" && $slack <= $last)} break
    set last $slack
}

# the base cells that the patch's paths run through: forward from every new cell to the registers, clock gates,
# register files and ports that it reaches, and back from their data inputs through the logic that feeds them
proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}
proc patch_cone {} {
    global base_cells
    set block [ord::get_db_block]
    set queue {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_cells [$inst getName]]} {
            lappend queue $inst
        }
    }
    set seen {}
    set ends {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set other [$load getInst]
                if {[is_sequential $other]} {
                    if {[[$load getMTerm] getName] ni {CLK SI SE}} {
                        dict set ends $load 1
                    }
                } elseif {[[$other getMaster] getType] eq "CORE"} {
                    lappend queue $other
                }
            }
        }
    }
    set cone {}
    set queue {}
    foreach load [dict keys $ends] {
        lappend queue [$load getNet]
    }
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst] || [dict exists $cone $inst]} continue
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {![$input isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    puts "eco: the patch reaches [dict size $ends] register and register file inputs, through [dict size $cone] cells"
    return $cone
}

# Those base cells may change threshold voltage in place, and no smaller size: the flavours share footprint and pins, so
# their wires stay, and no incremental routing session is open, which would remove the wires of every net of a swapped
# cell. Every other base cell keeps release 1.0's flavour. The aim, ECO_SETUP_MARGIN of the flow's own estimate, keeps
# release 1.2's setup slack at the sign-off (+17.4 ps), which read about 6 ps above that estimate on run 13's layout.
set cone [patch_cone]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && ![dict exists $cone $inst]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_timing -setup -sequence vt_swap -skip_size_down -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_placing_again
foreach inst $held {
    $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_stage_timing eco_repaired
puts "eco: repair added $repair_cells cells"

dict for {master count} $removed_masters {
    puts $log "removed master $master $count"
}

# scan chains as they now run
set base_chains [open $::env(ECO_BASE_CHAINS)]
gets $base_chains
set lines {}
set stitched 0
while {[gets $base_chains line] >= 0} {
    lassign $line index clock
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while 1 {
        set next [chain_next $net]
        if {[lindex $next 0] eq "flop"} {
            lappend order [lindex $next 1]
            set net [[[lindex $next 1] findITerm QN] getNet]
        } elseif {$next eq [list port "scan_out\[$index\]"]} {
            break
        } else {
            error "eco: chain $index breaks after [llength $order] flip-flops, at [[lindex $order end] getName] on\
                [$net getName]: [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]"
        }
    }
    incr stitched [llength $order]
    lappend lines [format "%d %s %d %s %s" $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $base_chains
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$stitched != $flops} {
    error "eco: the chains hold $stitched of $flops scan flip-flops"
}
set report [open $reports/scan_chains.rpt w]
puts $report "chain clock length first last"
puts $report [join $lines \n]
close $report
puts "eco: chains [join $lines {; }]"
close $log

write_db $results/7_groute.odb
write_def $results/7_groute.def
