# Scan chains ordered by clock leaf, once the clock tree is built (SCAN_ORDER = leaf, the 950 MHz grade).
# The chains of flow/stitch.tcl follow placement alone, so neighbours on a chain often sit on different leaves of the
# tree and a shift path between them carries the leaves' skew, which hold repair pays for in buffers. Here each clock
# domain's flip-flops are taken leaf by leaf, and within a leaf by nearest neighbour, and cut into the domain's chains
# again: the number of chains, their clocks, their lengths and their scan_in and scan_out ports stay as stitched.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}
# a buffer or inverter that repair put on a net
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# the scan input that a net reaches through repeaters, and the repeaters on the way
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm {}]
        }
        if {[is_repeater $inst]} {
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lassign [next_scan_input [$output getNet]] found repeaters
                if {$found ne ""} {
                    return [list $found [linsert $repeaters 0 $inst]]
                }
            }
        }
    }
    return [list "" {}]
}

# the clock of each chain, from the stitch's report
set clock_of_chain {}
set channel [open $reports/scan_chains.rpt]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    dict set clock_of_chain [lindex $line 0] [lindex $line 1]
}
close $channel

# each chain as stitched: the net at its first scan input, its flip-flops, and the pin on the last QN's net that leads
# to scan_out (the port itself or the input of the port's buffer)
set chains {}
set between {}
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "restitch: no net on scan_in\[$index\]"
    }
    lassign [next_scan_input [$port getNet]] si repeaters
    if {$si eq ""} {
        error "restitch: scan_in\[$index\] reaches no scan input"
    }
    set head [$si getNet]
    set flops {}
    while {$si ne ""} {
        set inst [$si getInst]
        lappend flops $inst
        set qn [[$inst findITerm QN] getNet]
        if {$qn eq "NULL"} break
        lassign [next_scan_input $qn] si repeaters
        if {$si ne ""} {
            lappend between {*}$repeaters
        }
    }
    # walk back from scan_out to the last flip-flop's net; the sink moves back through a repeater only while the
    # repeater drives nothing but the way to scan_out, since repair shares some with functional loads
    set out [$block findBTerm "scan_out\[$index\]"]
    set net [$out getNet]
    set sink [list port $out]
    set alone 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "restitch: scan_out\[$index\] has no driver"
        }
        if {[is_scan_flop [$driver getInst]]} break
        if {![is_repeater [$driver getInst]]} {
            error "restitch: scan_out\[$index\] is driven by [[$driver getInst] getName], no repeater"
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads != 1} {
            set alone 0
        }
        set iterm [input_iterm [$driver getInst]]
        if {$alone} {
            set sink [list pin $iterm]
        }
        set net [$iterm getNet]
    }
    if {[$driver getInst] ne [lindex $flops end]} {
        error "restitch: scan_out\[$index\] is not driven by the last flip-flop of its chain"
    }
    dict set chains $index [list [dict get $clock_of_chain $index] $head $flops $sink]
}

# leaf of a flip-flop: the net on its clock pin
proc leaf_of {inst} {
    [$inst findITerm CLK] getNet
}
proc cross_leaf_links {chains} {
    set count 0
    dict for {index chain} $chains {
        set previous ""
        foreach inst [lindex $chain 2] {
            if {$previous ne "" && [leaf_of $previous] ne [leaf_of $inst]} {
                incr count
            }
            set previous $inst
        }
    }
    return $count
}
set before [cross_leaf_links $chains]

# the new order of each domain: leaves by the band of their centre (as many vertical bands as the domain has chains),
# each band walked south to north and the next north to south; within a leaf, nearest neighbour from the last
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}
set core [$block getCoreArea]
set stitched {}
foreach clock {clk axi_clk} {
    set indices [lmap {index chain} $chains { if {[lindex $chain 0] ne $clock} continue; set index }]
    if {![llength $indices]} continue
    set leaves {}
    foreach index $indices {
        foreach inst [lindex [dict get $chains $index] 2] {
            dict lappend leaves [leaf_of $inst] $inst
        }
    }
    set count [llength $indices]
    set bands {}
    dict for {leaf insts} $leaves {
        lassign [centre $insts] x y
        set band [expr {min($count - 1, int($count * ($x - [$core xMin]) / double([$core dx])))}]
        dict lappend bands $band [list $leaf $y]
    }
    set order {}
    set at_x [$core xMin]
    set at_y [$core yMin]
    for {set band 0} {$band < $count} {incr band} {
        if {![dict exists $bands $band]} continue
        set walk [lsort -real -index 1 [dict get $bands $band]]
        if {$band % 2} {
            set walk [lreverse $walk]
        }
        foreach item $walk {
            set left [dict get $leaves [lindex $item 0]]
            while {[llength $left]} {
                set best 0
                set best_distance ""
                set position 0
                foreach inst $left {
                    set d [distance $inst $at_x $at_y]
                    if {$best_distance eq "" || $d < $best_distance} {
                        set best $position
                        set best_distance $d
                    }
                    incr position
                }
                set inst [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend order $inst
                lassign [$inst getLocation] at_x at_y
            }
        }
    }
    # the domain's chains keep their lengths
    set first 0
    foreach index $indices {
        set length [llength [lindex [dict get $chains $index] 2]]
        dict set stitched $index [lrange $order $first [expr {$first + $length - 1}]]
        incr first $length
    }
}

# reconnect: each scan input to the QN net of the flip-flop before it, the first to the chain's head net, and the pin
# toward scan_out to the last flip-flop's QN net (every QN has a net once stitched)
set lines {}
dict for {index order} $stitched {
    lassign [dict get $chains $index] clock head flops sink
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "restitch: [$inst getName] has no net on QN"
        }
    }
    lassign $sink kind object
    if {$kind eq "port"} {
        $object disconnect
    }
    $object connect $previous
    lappend lines [format "%d %s %d %s %s" $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# repeaters that served the old links and now drive nothing go, with their nets
set removed 0
foreach inst [lreverse $between] {
    set output [output_iterm $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
set after [cross_leaf_links [dict map {index order} $stitched { list {} {} $order }]]
puts "restitch: links between leaves $before before, $after after; $removed repeaters of old links removed"

# the chains' report of flow/stitch.tcl, written anew
set channel [open $reports/scan_chains.rpt w]
puts $channel [join [linsert $lines 0 "chain clock length first last"] \n]
close $channel
puts "restitch: [join $lines {; }]"
