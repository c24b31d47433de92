# start places for global placement
# regions would close their area to every other cell, repair buffers included, so instead each register starts at a
# random place in the box of its unit and every other cell at the mean of its neighbours, which global placement keeps
set block [ord::get_db_block]
set core [$block getCoreArea]
set stripe [expr {[$core dy] / 4}]
set west_units {u_stage_l u_lookup}
set channel_units {u_stage_a u_stage_w u_headroom u_counter_read u_pool_view}
set east_units {u_pause_state u_pause_gen u_output}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_pipe(\d)\D.*u_bank(\d)} [$inst getName] -> pipe bank]} {
        dict set banks $pipe,$bank [$inst getBBox]
    }
}

# box of the unit that holds a register, or nothing for the shared configuration and timers
proc unit_box {name} {
    global core stripe banks west_units channel_units east_units margin
    if {[regexp {^u_pipe(\d)\.(\w+)} $name -> pipe unit]} {
        set top [expr {[$core yMax] - $pipe * $stripe}]
        set bottom [expr {$top - $stripe}]
        set west [dict get $banks $pipe,0]
        set east [dict get $banks $pipe,1]
        if {$unit in $west_units} {
            return [list [$core xMin] $bottom [$west xMin] $top]
        } elseif {$unit in $channel_units} {
            return [list [$west xMin] $bottom [$east xMax] $top]
        } elseif {$unit in $east_units} {
            return [list [$east xMax] $bottom [$core xMax] $top]
        }
        return [list [$core xMin] $bottom [$core xMax] $top]
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    if {[string match u_totals.* $name]} {
        return [list [[dict get $banks 1,0] xMax] [expr {$middle - $margin}] [[dict get $banks 1,1] xMin] [expr {$middle + $margin}]]
    }
    if {[string match u_axi_slave.* $name]} {
        return [list [$core xMin] [expr {[$core yMax] - $margin}] [$core xMax] [$core yMax]]
    }
    return {}
}

expr {srand(7)}
set start {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [unit_box [$inst getName]]
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1
    dict set start $inst [list [expr {int($x0 + rand() * ($x1 - $x0))}] [expr {int($y0 + rand() * ($y1 - $y0))}]]
}
set registers [dict size $start]

# three sweeps over the other cells, leaving out wide nets, with a little scatter against heaps
set scatter [expr {3 * [$block getDbUnitsPerMicron]}]
for {set sweep 0} {$sweep < 3} {incr sweep} {
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [string match SDFH* [[$inst getMaster] getName]]} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $start $neighbour]} {
                    lassign [dict get $start $neighbour] other_x other_y
                    incr x $other_x
                    incr y $other_y
                    incr count
                }
            }
        }
        if {$count} {
            dict set start $inst [list [expr {$x / $count + int((rand() - 0.5) * $scatter)}] [expr {$y / $count + int((rand() - 0.5) * $scatter)}]]
        }
    }
}

dict for {inst place} $start {
    lassign $place x y
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
        [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setPlacementStatus PLACED
}
puts "guides: $registers registers in the boxes of their units, [dict size $start] of [llength [$block getInsts]] cells started"
