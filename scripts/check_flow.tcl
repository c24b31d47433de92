source [file join [file dirname [info script]] .. flow common.tcl]
set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

if {![file isfile $::env(CHECK_DB)]} {
    puts "check_flow: FAIL, $::env(CHECK_DB) is missing"
    exit 1
}
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints that match nothing: every query of the SDC files is counted
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command counted_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [counted_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename counted_$command $command
}
verdict constraints [expr {![llength $unmatched]}] "[llength $unmatched] queries match nothing [lrange $unmatched 0 2]"

# unconstrained endpoints and ports, clocks and loops
set report $reports/check_setup.rpt
check_setup -verbose > $report
# spare pins (spare_*) are tied low by design and counted apart, with a heading left out once all its pins are spares
set channel [open $report]
set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
set problems {}
set heading ""
set items 0
set shown 0
set spare_pins 0
foreach line $lines {
    if {![string match {[ \t]*} $line]} {
        if {$heading ne "" && !$items} {
            lappend problems $heading
        }
        set heading $line
        set items 0
        set shown 0
        continue
    }
    incr items
    if {[string match spare_* [string trim $line]]} {
        incr spare_pins
        continue
    }
    if {!$shown && $heading ne ""} {
        lappend problems $heading
        set shown 1
    }
    lappend problems $line
}
if {$heading ne "" && !$items} {
    lappend problems $heading
}
verdict timing_setup [expr {![llength $problems]}] "[llength $problems] lines in $report [lrange $problems 0 1], $spare_pins spare pins left out"

# macros: placed and fixed inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] { list [[$inst getMaster] isBlock] $inst }] 1]
set faults {}
foreach entry $macros {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    if {$grid > 1 && ($x % $grid || $y % $grid)} {
        lappend faults "[$inst getName] is off the grid"
    }
    foreach other $macros {
        set other [lindex $other 1]
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] && ![llength $faults]}] "[llength $macros] macros [lrange $faults 0 2]"
if {[catch {check_placement} message]} {
    verdict placement 0 $message
} else {
    verdict placement 1 "legal"
}

# supplies: every supply pin on its net, every net connected and brought out on block pins
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off their net [lrange $loose 0 2]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
    set connected [expr {$net ne "NULL" && ![catch {check_power_grid -net $name}]}]
    verdict "grid $name" [expr {$pins && $connected}] "[expr {$connected ? "connected" : "not connected"}], $pins block pins"
}

if {$failures} {
    puts "check_flow: FAIL, $failures items"
    exit 1
}
puts "check_flow: PASS"
