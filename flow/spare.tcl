# Spare cells for metal-only fixes (SPARE_CELLS, release 1.6), made in the tree stage once the tree and its repair
# have placed their cells, on the free sites nearest each group's point. Tie repair, scan stitching and the tree
# builder never see them, and no design cell moves for them. Made before detailed placement, they moved 2,080 cells,
# and made on free sites before the tree, they still changed it (axi_clk 20 ps later, 70 more buffers on clk), which
# cost the tree stage 10 to 18 ps of setup (record of run 19).
# Every input of a group, clock and scan pins included, is tied to the group's own tie cell and every output is left
# open, so a spare flip-flop or gate is on no clock net and no chain. Instances are named spare_GG_KIND_N and the
# group's tie spare_GG_tie, which the project's checks match.
set spare_kinds {
    inv INVx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 and2 AND2x2 1 or2 OR2x2 1 ao22 AO22x1 1 aoi22 AOI22x1 1
    xor2 XOR2x1 1 buf BUFx4f 1 sdfh SDFHx1 2 icg ICGx1 1
}

# group points in um: in each stripe (x and the height above its south edge as a share of the stripe), and on every
# stripe boundary and core edge (x), between the banks of adjacent stripes. Every row site then lies within 16.6 um of
# a point and the spread of a group's cells stays inside the 20 um rule.
set stripe_points {{7.2 0.22} {20.4 0.48} {6.7 0.78} {49.3 0.30} {48.8 0.68} {78.7 0.53} {100.4 0.50}}
set boundary_points {29.9 68.2 88.8 108.7}
set edge_inset 1.5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stripe [expr {[$core dy] / 4.0 / $dbu}]
set core_y [expr {[$core yMin] / double($dbu)}]
set points {}
for {set index 0} {$index < 4} {incr index} {
    foreach point $stripe_points {
        lassign $point x share
        lappend points [list $x [expr {$core_y + ($index + $share) * $stripe}]]
    }
}
for {set index 0} {$index <= 4} {incr index} {
    set y [expr {$core_y + $index * $stripe}]
    set y [expr {$index == 0 ? $y + $edge_inset : $index == 4 ? $y - $edge_inset : $y}]
    foreach x $boundary_points {
        lappend points [list $x $y]
    }
}
set points [lsort -real -decreasing -index 1 [lsort -real -index 0 $points]]

# occupied spans of every row, and the row segments, by their lower edge
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set segments {}
set orient_of {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient_of [$box yMin] [$row getOrient]
}
set spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set y [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}

# the free place nearest a point for a cell of a width, as {x y cost}, over the rows within 12 rows of the point
proc free_place {width x y} {
    global segments spans site_width row_height core
    set best {}
    set centre_row [expr {[$core yMin] + round(($y - $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    for {set step -12} {$step <= 12} {incr step} {
        set row_y [expr {$centre_row + $step * $row_height}]
        if {![dict exists $segments $row_y]} continue
        set rise [expr {abs($row_y + $row_height / 2.0 - $y)}]
        if {[llength $best] && $rise >= [lindex $best 2]} continue
        set taken [expr {[dict exists $spans $row_y] ? [lsort -integer -index 0 [dict get $spans $row_y]] : {}}]
        foreach segment [dict get $segments $row_y] {
            lassign $segment start end
            set gap_start $start
            foreach span [concat $taken [list [list $end $end]]] {
                lassign $span span_start span_end
                if {$span_end <= $gap_start} continue
                set gap_end [expr {min($span_start, $end)}]
                if {$gap_end - $gap_start >= $width} {
                    set place_x [expr {min(max($x - $width / 2, $gap_start), $gap_end - $width)}]
                    set place_x [expr {$start + ($place_x - $start) / $site_width * $site_width}]
                    if {$place_x < $gap_start} {
                        incr place_x $site_width
                    }
                    set cost [expr {abs($place_x + $width / 2.0 - $x) + $rise}]
                    if {$place_x + $width <= $gap_end && (![llength $best] || $cost < [lindex $best 2])} {
                        set best [list $place_x $row_y $cost]
                    }
                }
                set gap_start [expr {max($gap_start, $span_end)}]
                if {$gap_start >= $end} break
            }
        }
    }
    return $best
}

set db [ord::get_db]
set suffix [string range [lindex $::env(VT_LIST) 0] 0 end-2]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$suffix]
set spares {}
set group 0
foreach point $points {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set prefix [format spare_%02d $group]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind name count} $spare_kinds {
        set master [$db findMaster ${name}_ASAP7_75t_$suffix]
        if {$master eq "NULL"} {
            error "spare: no cell ${name}_ASAP7_75t_$suffix"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
            lappend spares $inst
        }
    }
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set place [free_place $width $x $y]
        if {![llength $place]} {
            error "spare: no free place for [$inst getName] near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        }
        lassign $place place_x place_y
        $inst setOrient [dict get $orient_of $place_y]
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus FIRM
        dict lappend spans $place_y [list $place_x [expr {$place_x + $width}]]
    }
    set_dont_touch [get_cells $prefix*]
    $low setDoNotTouch 1
    incr group
}

# flip-flops stay free for the tree builder, which stops on a dont_touch flip-flop
foreach inst $spares {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}
global_connect
puts "spare: [llength $points] groups, [llength $spares] spare cells and [llength $points] ties"
