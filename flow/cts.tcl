source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
read_corners
read_db $results/5_place.odb
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# the clock gate that drives a register file clock pin alone, through the pin buffer where one stands, else ""
proc rf_pin_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# register file clock pins
# they come off the nets before the tree and go onto the register tree after it, since the tree builder would put the
# macros on a branch of their own, balanced apart from the flip-flops
set register_files {}
foreach macro $::env(MACROS) {
    lappend register_files {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
# RF_CLOCK_GATES (release 1.5) says that each clock pin is driven by a clock gate of its own, which the tree stage
# moves instead of the pin: the gate's output stays on its pin, and its clock input comes off its net here and goes
# onto the register tree after it. The value is how the gate drives its pin: the name of a strong gate to which it is
# resized (ICGx8DC, say), or "buffer" for the gate as synthesized followed by the pin buffer of the other builds.
set rf_gates [expr {[info exists ::env(RF_CLOCK_GATES)] ? $::env(RF_CLOCK_GATES) : ""}]
set macro_clocks {}
set gate_of {}
foreach pin [get_pins -of_objects $register_files -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$rf_gates eq ""} {
        dict set macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
        continue
    }
    set gate [rf_pin_gate $iterm]
    if {$gate eq ""} {
        error "cts: FAIL [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set clock_input [$gate findITerm CLK]
    dict set macro_clocks $iterm [$clock_input getNet]
    dict set gate_of $iterm $gate
    $clock_input disconnect
}
puts "cts: [dict size $macro_clocks] register file clock pins taken off[expr {$rf_gates eq "" ? "" : " at their gates"}]"

# trees
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$::env(CTS_ARGS)

# leaf nets of the tree, which drive register clock pins and are reached from the clock port through buffers alone
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr registers
        } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
        lappend leaves [list $net [$driver getInst]]
    }
    return $leaves
}

# each register file gets a buffer of its own beside its clock pins, driven from the net one level above the nearest
# leaf, so that it is clocked like the flip-flops around it. A leaf buffer is sized for its registers and would drive
# the pins with a slow edge.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_[string range [lindex $::env(VT_LIST) 0] 0 end-2]]
set moved {}
set pins_of {}

# a register file's clock gate goes beside its pin, just outside the halo, with its clock input on the tap; resized to
# the strong gate, or followed by the pin buffer, which then stands next to the halo with the gate beyond it
proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc move_rf_gate {iterm gate parent box side halo root} {
    global rf_gates buffer_master block
    lassign [$iterm getAvgXY] found pin_x pin_y
    set edge [expr {$side < 0 ? [$box xMin] - $halo : [$box xMax] + $halo}]
    if {$rf_gates eq "buffer"} {
        if {[[$iterm getNet] getFirstOutput] ne [$gate findITerm GCLK]} {
            error "cts: FAIL [$gate getName] already has a buffer behind it"
        }
        set name [string map {. _ / _} [$gate getName]]
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set gated [odb::dbNet_create $block ${name}_gated]
        $gated setSigType CLOCK
        set pin_net [$iterm getNet]
        [$gate findITerm GCLK] disconnect
        [$gate findITerm GCLK] connect $gated
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $pin_net
        set buffer_x [expr {$side < 0 ? $edge - [$buffer_master getWidth] : $edge}]
        place_beside $buffer $buffer_x $pin_y
        set edge [expr {$side < 0 ? $buffer_x : $buffer_x + [$buffer_master getWidth]}]
    } else {
        set flavour [string range [lindex $::env(VT_LIST) 0] 0 end-2]
        set strong [[ord::get_db] findMaster ${rf_gates}_ASAP7_75t_$flavour]
        if {$strong eq "NULL"} {
            error "cts: no cell ${rf_gates}_ASAP7_75t_$flavour"
        }
        $gate swapMaster $strong
    }
    set width [[$gate getMaster] getWidth]
    place_beside $gate [expr {$side < 0 ? $edge - $width : $edge}] $pin_y
    [$gate findITerm CLK] connect $parent
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$parent getName] [$gate getName] $root"
}
dict for {iterm net} $macro_clocks {
    dict lappend pins_of [$iterm getInst] $iterm
}
dict for {inst iterms} $pins_of {
    set x 0
    set y 0
    set roots {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        dict set roots [[lindex [[dict get $macro_clocks $iterm] getBTerms] 0] getName] [dict get $macro_clocks $iterm]
    }
    if {[dict size $roots] != 1} {
        error "cts: the clock pins of [$inst getName] lie on [dict size $roots] clocks"
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set leaves [leaf_nets [lindex [dict values $roots] 0]]
    if {![llength $leaves]} {
        error "cts: no register tree behind [$inst getName]"
    }
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_buffer
        lassign [$leaf_buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    set parent ""
    foreach input [$best getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
        }
    }
    if {$parent eq ""} {
        error "cts: leaf buffer [$best getName] has no input net"
    }
    # RF_CLOCK_LEVELS above the leaf (the grade's setting; one by default), through the tree's buffers
    set levels [expr {[info exists ::env(RF_CLOCK_LEVELS)] ? $::env(RF_CLOCK_LEVELS) : 1}]
    for {set level 1} {$level < $levels} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set parent [$input getNet]
            }
        }
    }

    # the buffer stands just outside the halo, on the side of the pins
    set box [$inst getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
    if {$rf_gates ne ""} {
        foreach iterm $iterms {
            lappend moved [move_rf_gate $iterm [dict get $gate_of $iterm] $parent $box $side $halo \
                [lindex [dict keys $roots] 0]]
        }
        continue
    }
    set buffer_x [expr {$side < 0 ? [$box xMin] - $halo - [$buffer_master getWidth] : [$box xMax] + $halo}]
    set name [string map {. _ / _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin [$buffer_master getMTerms] {
        switch [$pin getSigType] {
            POWER - GROUND continue
        }
        if {[$pin getIoType] eq "INPUT"} {
            [$buffer findITerm [$pin getName]] connect $parent
        } elseif {[$pin getIoType] eq "OUTPUT"} {
            [$buffer findITerm [$pin getName]] connect $net
        }
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend moved "[$inst getName] [$parent getName] $name [lindex [dict keys $roots] 0]"
}
global_connect
detailed_placement
set report [open $reports/6_cts_macro_clocks.rpt w]
puts $report [join $moved \n]
close $report

# the 950 MHz grade orders its scan chains by clock leaf once the leaves are known (flow/restitch.tcl)
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "leaf"} {
    source [file dirname [info script]]/restitch.tcl
}

# balance the trees
# the clocks are timed as synchronous, so the earlier tree gets buffers at its root until the mean arrivals at its
# registers and at those of the later tree lie within the tolerance, at the slow corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tolerance 8.0
proc arrivals {} {
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
    }
    return $means
}
set means [arrivals]
puts "cts: mean arrivals before balancing $means"
for {set step 0} {$step < 12} {incr step} {
    set order [lsort -real -stride 2 -index 1 $means]
    lassign $order early early_mean
    set gap [expr {[lindex $order end] - $early_mean}]
    if {$gap <= $tolerance} break
    set port_net [[$block findBTerm [get_name [get_property [get_clocks $early] sources]]] getNet]
    set root [[lindex [lmap iterm [$port_net getITerms] { $iterm getInst }] 0] getMaster]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [$root getName] -net [$port_net getName] \
        -buffer_name ${early}_balance_buffer -net_name ${early}_balance]]
    estimate_parasitics -placement
    set previous $means
    set means [arrivals]
    set order [lsort -real -stride 2 -index 1 $means]
    if {[lindex $order end] - [lindex $order 1] > $gap} {
        # the last buffer overshot, so its loads go back onto the port's net
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm connect $port_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set means $previous
        break
    }
}
puts "cts: mean arrivals after balancing $means"

# port budgets now count from the mean arrival at the registers
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing 6_1_cts
report_clock_skew > $reports/6_1_cts.skew.rpt
report_clock_skew -hold >> $reports/6_1_cts.skew.rpt

# setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 6_2_cts_repaired
report_clock_skew > $reports/6_2_cts_repaired.skew.rpt
report_clock_skew -hold >> $reports/6_2_cts_repaired.skew.rpt

# spare cells on free sites, once the tree and its repair have placed their cells (release 1.6, flow/spare.tcl)
if {[info exists ::env(SPARE_CELLS)]} {
    source [file dirname [info script]]/spare.tcl
    check_placement -verbose
}

# every register file clock pin is still driven by its own gate
if {$rf_gates ne ""} {
    dict for {iterm gate} $gate_of {
        if {[rf_pin_gate $iterm] ne $gate} {
            error "cts: FAIL [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no longer driven by [$gate getName]"
        }
    }
    puts "cts: [dict size $gate_of] register file clock pins driven by their gates"
}

write_db $results/6_cts.odb
