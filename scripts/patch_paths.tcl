# The ECO's patch on the slowest paths, in the flow's own timing of the routed ECO (its extracted wires, both corners,
# the project's constraints), for the run record: the worst setup path of the block, the worst setup path through a
# cell of the patch, and the delay of each patch cell on it. An analysis, not a check.
# CHECK_DB: the ECO's routed database; CHECK_SPEF: its extracted wires; CHECK_OUT: the report.
source [file join [file dirname [info script]] .. flow common.tcl]
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
    if {![file isfile $file]} {
        puts "patch_paths: $file is missing"
        exit 1
    }
}
read_corners
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_constraints

set report $::env(CHECK_OUT)
proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}
close [open $report w]
set patch [get_pins -quiet eco_*/Y]
if {![llength $patch]} {
    puts "patch_paths: no patch cell output found"
    exit 1
}
note "# worst setup path of the block"
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout capacitance slew} -digits 1 -corner slow >> $report
note "# worst setup path through a patch cell ([llength $patch] patch cell outputs)"
report_checks -path_delay max -through $patch -group_path_count 1 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
    -corner slow >> $report

# each patch cell on the worst patch path: its own delay and that of the wire into its input, from the path's points
set path [lindex [find_timing_paths -path_delay max -through $patch -group_path_count 1 -sort_by_slack -corner slow] 0]
set last ""
set gates 0.0
set wires 0.0
note "# patch cells on that path: cell delay and the wire delay into the cell, ps"
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$last ne ""} {
        lassign $last last_name last_arrival
        if {[string match eco_* $name] && [string match */Y $name]} {
            set delay [expr {$arrival - $last_arrival}]
            set gates [expr {$gates + $delay}]
            note [format "%-40s cell %6.1f" $name $delay]
        } elseif {[string match eco_* $name]} {
            set delay [expr {$arrival - $last_arrival}]
            set wires [expr {$wires + $delay}]
            note [format "%-40s wire %6.1f" $name $delay]
        }
    }
    set last [list $name $arrival]
}
note [format "patch cells %.1f ps, wires into them %.1f ps, slack %.1f ps" $gates $wires [get_property $path slack]]
puts "patch_paths: wrote $::env(CHECK_OUT)"
