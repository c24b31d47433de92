# Setup slack by path class, for the run records of the 950 MHz grade and the low-power build: on a placed database
# with placement parasitics and ideal clocks, or on a routed one with its extracted parasitics and the built tree, at SS.
#   CHECK_DB=X.odb [CHECK_SPEF=X.spef] CHECK_OUT=FILE, run by the router as make grade-analysis and lp-analysis do
# Classes, by the timing budgets of the specification: the register files' read data through the bank select and
# forwarding into stage A; stage A's compares (the admit, pool and refusal decisions); stage A's sums (the new word,
# the pipeline's shared usage and the port's headroom usage); the reserve and shared-pool totals (pool view); the
# ports, in and out; the enables of the register files' clock gates, where a build has them; and the rest by stage.
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/report.tcl

read_libraries
read_db $::env(CHECK_DB)
read_constraints
if {[info exists ::env(CHECK_SPEF)]} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ($::env(CHECK_SPEF)), clocks propagated"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}

set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set rf_outputs [get_pins -of_objects $register_files -filter "direction == output"]
set decisions [data_pins {u_pipe*.u_stage_a.w_admit* u_pipe*.u_stage_a.w_pool* u_pipe*.u_stage_a.w_refused* u_pipe*.u_stage_a.underflow*}]
set sums [data_pins {u_pipe*.u_stage_a.w_word* u_pipe*.u_stage_a.shared_usage* u_pipe*.u_headroom.*usage_q*}]
set pool [data_pins {u_totals.* u_pipe*.u_pool_view.*}]
set inputs [get_ports {upd* s_axi_* rst_n axi_rst_n}]
set outputs [get_ports {adm* pause* s_axi_*}]

# worst slack, total negative slack and count of the path ends that a query gives, one path per end, and of those
# with more than 80 ps of slack, the room that a spare gate at RVT and its wire take in a metal-only fix
set spare_room 80.0
proc class_slack {args} {
    set worst ""
    set total 0.0
    set ends 0
    set roomy 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack > 1e29} continue
        incr ends
        if {$slack > $::spare_room} {
            incr roomy
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total $ends $roomy
}

set classes [list \
    "register file read to stage A" [list -from $rf_outputs -to [concat $decisions $sums]] \
    "stage A compares" [list -to $decisions] \
    "stage A sums" [list -to $sums] \
    "pool view and totals" [list -to $pool] \
    "ports in" [list -from $inputs] \
    "ports out" [list -to $outputs] \
]
# release 1.5: the enables of the register files' clock gates, from stage L and the counter read to the read gates and
# from stage W to the write gates
set read_gates {}
set write_gates {}
foreach pin [get_pins -of_objects $register_files -filter "is_clock == 1"] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [get_cells [[$driver getInst] getName]]
    if {[get_property $pin lib_pin_name] eq "rclk"} {
        lappend read_gates $gate
    } else {
        lappend write_gates $gate
    }
}
if {[llength $read_gates] || [llength $write_gates]} {
    lappend classes "register file read gate enables" [list -to [get_pins -of_objects $read_gates -filter "lib_pin_name == ENA"]]
    lappend classes "register file write gate enables" [list -to [get_pins -of_objects $write_gates -filter "lib_pin_name == ENA"]]
}
dict for {group pins} [stage_endpoints] {
    if {$group ni {L W AXI}} continue
    lappend classes "stage $group and the rest of its group" [list -to $pins]
}
set out [open $::env(CHECK_OUT) w]
puts $out "# setup slack by class at SS, [file tail $::env(CHECK_DB)], $parasitics"
puts $out [format "%-40s %10s %12s %8s %10s" class wns_ps tns_ps ends over_80ps]
set details {}
foreach {name query} $classes {
    lassign [class_slack {*}$query] worst total ends roomy
    if {$worst eq ""} {
        error "path_classes: no timed path in class $name"
    }
    puts $out [format "%-40s %10.1f %12.1f %8d %10d" $name $worst $total $ends $roomy]
    lappend details $name $query
}
puts $out [format "%-40s %10.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
close $out
foreach {name query} $details {
    set out [open $::env(CHECK_OUT) a]
    puts $out "\n# worst path: $name"
    close $out
    report_checks {*}$query -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $::env(CHECK_OUT)
}
puts "path_classes: wrote $::env(CHECK_OUT)"
