source [file dirname [info script]]/common.tcl
set design $::env(DESIGN_NAME)
set part $::env(VIEWS_PART)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK_DIR)
file mkdir $views $work

# the models read a copy of the constraints without driving cells, so that the driver of a clock port can't count
# into every arc
proc read_model_constraints {} {
    global work part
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
}

# worst arrival at each output for each clock, edge and side, counted from the clock's rising edge
proc output_arrivals {} {
    set arrivals {}
    foreach clock [all_clocks] {
        set source [get_full_name [get_property $clock sources]]
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $side -unconstrained \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach end $ends {
                    set key [list [get_full_name [get_property $end endpoint]] $source $edge $side]
                    dict set arrivals $key [expr {[get_property $end arrival] - $rise}]
                }
            }
        }
    }
    return $arrivals
}

if {[regexp {^(func|shift)_(slow|fast)$} $part -> mode corner]} {
    # timing model of one mode and corner
    # each corner gets a session with its own libraries alone, so that no slow clock-to-output can reach the fast
    # model, where it would hide hold misses at the top
    read_corner [dict get {slow SS fast FF} $corner]
    read_db $results/8_route.odb
    read_spef $results/8_route.spef
    read_model_constraints
    set nominal $work/${design}_${part}_nominal.lib
    write_timing_model -library_name ${design}_$part -cell_name $design $nominal

    # derates of the clock-to-output arcs
    # The writer derates the setup and hold arcs but leaves the clock-to-output and clock tree arcs nominal. Each
    # table is scaled by the derate of the cells and nets, which alone see the load and the clock transition, and the
    # rest of a path's own derate (a register file's further 5%) is added as a constant, so that an arc equals the
    # derated arrival at the port's load.
    set derated [output_arrivals]
    unset_timing_derate
    set plain [output_arrivals]
    set ratios {max {} min {}}
    dict for {key arrival} $derated {
        dict lappend ratios [lindex $key 3] [expr {$arrival / [dict get $plain $key]}]
    }
    set late [tcl::mathfunc::min {*}[dict get $ratios max]]
    set early [tcl::mathfunc::max {*}[dict get $ratios min]]
    puts [format "views: derates of cells and nets %.4f late, %.4f early" $late $early]

    # rescaled tables
    set channel [open $nominal]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set written {}
    set used {}
    set scale ""
    foreach line $lines {
        if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
            set group ""
        } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
            set group [dict create related "" type "" side max]
        } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
            dict set group type $type
        } elseif {[regexp {^\s*sdf_cond : } $line]} {
            dict set group side min
        } elseif {[regexp {^\s*cell_(rise|fall)\(\w+\) \{$} $line -> edge]} {
            set type [dict get $group type]
            set side [dict get $group side]
            if {$type eq "rising_edge"} {
                set key [list $pin [dict get $group related] $edge $side]
                if {![dict exists $derated $key]} {
                    error "views: the timer finds no $side arrival at $pin from [dict get $group related], $edge"
                }
                set factor [expr {$side eq "max" ? $late : $early}]
                set scale [list $factor [expr {[dict get $derated $key] - $factor * [dict get $plain $key]}]]
                dict set used $key 1
            } elseif {$type eq "max_clock_tree_path"} {
                set scale [list $late 0.0]
            } elseif {$type eq "min_clock_tree_path"} {
                set scale [list $early 0.0]
            } else {
                error "views: $pin has a $type arc with delay tables, which the derates do not cover"
            }
        } elseif {$scale ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
            lassign $scale factor offset
            set values [lmap value [split $values ,] { format %.2f [expr {$factor * $value + $offset}] }]
            set line $head[join $values ,]$tail
        } elseif {$scale ne "" && [regexp {^\s*\}$} $line]} {
            set scale ""
        }
        lappend written $line
    }
    if {[dict size $used] != [dict size $derated]} {
        error "views: $part has [dict size $derated] output arrivals but only [dict size $used] clock-to-output tables"
    }
    set channel [open $views/${design}_$part.lib w]
    puts $channel [join $written \n]
    close $channel

} elseif {[regexp {^timing_(func|shift)_(slow|fast)$} $part -> mode corner]} {
    # the block's own timing of the arcs that check_views compares with the models, in the models' conditions
    read_corner [dict get {slow SS fast FF} $corner]
    read_db $results/8_route.odb
    read_spef $results/8_route.spef
    read_model_constraints
    lassign [dict get {func {adm0_admit upd0_valid} shift {scan_out[0] scan_en}} $mode] output input
    set report $::env(VIEWS_TIMING_DIR)/${mode}_$corner.rpt
    file mkdir [file dirname $report]
    file delete $report
    foreach side {max min} {
        foreach edge {rise fall} {
            report_checks -path_delay $side -${edge}_to [get_ports $output] -format full_clock_expanded -fields slew \
                -digits 3 >> $report
            report_checks -path_delay $side -${edge}_from [get_ports $input] -format full_clock_expanded -fields slew \
                -digits 3 >> $report
        }
    }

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

} elseif {$part eq "spares"} {
    # spare cells for a metal-only fix, lower left corner and orientation as placed
    read_db $results/8_route.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
        lassign [$inst getLocation] x y
        set tie ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set tie [$net getName]
            }
        }
        lappend spares [list [$inst getName] [[$inst getMaster] getName] $group \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $tie]
    }
    if {![llength $spares]} {
        error "views: $results/8_route.odb holds no spare cells"
    }
    set channel [open $views/${design}_spares.csv w]
    puts $channel instance,cell,group,x_um,y_um,orientation,tie_net
    foreach spare [lsort -dictionary -index 0 $spares] {
        puts $channel [join $spare ,]
    }
    close $channel

} else {
    error "views: unknown part $part, one of MODE_CORNER, timing_MODE_CORNER, func, shift, common, spares"
}
