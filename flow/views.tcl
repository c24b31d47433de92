source [file dirname [info script]]/common.tcl
set design $::env(DESIGN_NAME)
set part $::env(VIEWS_PART)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK_DIR)
file mkdir $views $work

if {[regexp {^(func|shift)_(slow|fast)$} $part -> mode corner]} {
    # timing model of one mode and corner
    # each corner gets a session with its own libraries alone, so that no slow clock-to-output can reach the fast
    # model, where it would hide hold misses at the top
    read_corner [dict get {slow SS fast FF} $corner]
    read_db $results/8_route.odb
    read_spef $results/8_route.spef

    # the model reads a copy of the constraints without driving cells, so that the driver of a clock port can't count
    # into every arc
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        set channel [open $sdc]
        set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
        close $channel
        set copy $work/${part}_[file rootname [file tail $sdc]].sdc
        set channel [open $copy w]
        puts $channel [join $lines \n]
        close $channel
        read_sdc $copy
    }
    write_timing_model -library_name ${design}_$part -cell_name $design $views/${design}_$part.lib

} elseif {$part in {func shift}} {
    # constraints of one mode as the timer resolves them behind the tree, port budgets with their reference pins
    read_corners
    read_db $results/8_route.odb
    read_spef $results/8_route.spef
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set written $work/${design}_$part.sdc
    write_sdc -no_timestamp $written

    # the driving cells lose the name of the slow library, which a session of the fast corner alone has not loaded
    set channel [open $written]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $views/${design}_$part.sdc w]
    puts -nonewline $channel $text
    close $channel

} elseif {$part eq "common"} {
    read_db $results/8_route.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # supply pins
    # the M8 straps and via pads join the M9 straps as pins, so that the top can route over the block above M7
    set m8 [[ord::get_db_tech] findLayer M8]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] ni {POWER GROUND}} continue
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach piece [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    if {[$piece getTechLayer] eq $m8} {
                        lappend shapes [odb::newSetFromRect [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
                    }
                }
            }
        }
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        foreach rect [odb::getRectangles [odb::orSets $shapes]] {
            odb::dbBox_create $bpin $m8 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }

    # abstract
    # every layer up to M7 is blocked whole, and the obstructions that the writer puts on the implant layers and over
    # the supply pins on M8 and M9 are left out
    set full $work/${design}_full.lef
    write_abstract_lef -bloat_occupied_layers $full
    set channel [open $full]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set kept {}
    set obstruction 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
            set keep 1
        }
        if {$keep} {
            lappend kept $line
        }
    }
    set channel [open $views/$design.lef w]
    puts $channel [join $kept \n]
    close $channel

    # pin order
    # west and east pins run from north to south, north and south pins from west to east
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set boxes [lmap bpin [$bterm getBPins] { $bpin getBoxes }]
        if {[llength $boxes] != 1 || [llength [lindex $boxes 0]] != 1} {
            error "views: [$bterm getName] has [llength [join $boxes]] pin shapes, one expected"
        }
        set box [lindex $boxes 0 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list \
            [expr {$x - [$die xMin]}] west [expr {-$y}] \
            [expr {[$die xMax] - $x}] east [expr {-$y}] \
            [expr {[$die yMax] - $y}] north $x \
            [expr {$y - [$die yMin]}] south $x]
        lassign [lindex [lsort -integer -index 0 [lmap {gap side key} $gaps { list $gap $side $key }]] 0] gap side key
        lappend pins [list [lsearch {west east north south} $side] $key [$bterm getName] \
            [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
    set channel [open $views/${design}_pins.csv w]
    puts $channel pin,direction,side,layer,x_um,y_um
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $pins]]] {
        puts $channel [join [lrange $pin 2 end] ,]
    }
    close $channel

    # netlist and parasitics as routed
    file copy -force $results/8_route.v $views/$design.v
    file copy -force $results/8_route.spef $views/$design.spef

} else {
    error "views: unknown part $part, one of MODE_CORNER, func, shift, common"
}
