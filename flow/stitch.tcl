set block [ord::get_db_block]
set chain_count 8

# clock port behind each flip-flop, through clock gates and buffers
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                        set source [clock_source [$input getNet]]
                    }
                }
            }
        }
    }
    set clock_of_net($net) $source
    return $source
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk axi_clk}} {
            error "stitch: no clock port found behind [$inst getName]"
        }
        dict lappend flops $clock $inst
    }
}

# chains shared out between the clock domains so that the longest chain, which sets the shift time, is shortest
set best ""
for {set axi_chains 1} {$axi_chains < $chain_count} {incr axi_chains} {
    set longest [expr {max(([llength [dict get $flops clk]] + $chain_count - $axi_chains - 1) / ($chain_count - $axi_chains),
        ([llength [dict get $flops axi_clk]] + $axi_chains - 1) / $axi_chains)}]
    if {$best eq "" || $longest < $best} {
        set best $longest
        set chains [dict create clk [expr {$chain_count - $axi_chains}] axi_clk $axi_chains]
    }
}

# each domain is cut into vertical bands of equal count, and each band is walked in rows from south to north,
# every other row from east to west
proc location {inst} {
    lassign [$inst getLocation] x y
    list $inst $x $y
}
set row_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set index 0
dict for {clock count} $chains {
    set placed [lsort -integer -index 1 [lmap inst [dict get $flops $clock] { location $inst }]]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * [llength $placed] / $count}]
        set last [expr {($band + 1) * [llength $placed] / $count - 1}]
        set members [lrange $placed $first $last]
        set rows {}
        foreach member $members {
            dict lappend rows [expr {[lindex $member 2] / $row_height}] $member
        }
        set order {}
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 1 [dict get $rows $row]]
            if {$row % 2} {
                set sorted [lreverse $sorted]
            }
            lappend order {*}[lmap member $sorted { lindex $member 0 }]
        }
        dict set stitched $index [list $clock $order]
        incr index
    }
}

# scan_in feeds the first flip-flop, each QN the next SI, and the last QN drives scan_out in place of its tie cell
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    $iterm getNet
}
set lines {}
dict for {index chain} $stitched {
    lassign $chain clock order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    $bterm connect $previous
    lappend lines [format "%d %s %d %s %s" $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set report [open $reports/scan_chains.rpt w]
puts $report "chain clock length first last"
puts $report [join $lines \n]
close $report
puts "stitch: [join $lines {; }]"
