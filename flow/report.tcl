# data pins that end the paths of each group
proc stage_endpoints {} {
    set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
    dict create \
        L [concat [data_pins {u_pipe*.u_stage_l.* u_pipe*.u_lookup.*}] [get_pins -of_objects $register_files -filter "name =~ raddr_in* || name == ren_in"]] \
        A [data_pins {u_pipe*.u_stage_a.* u_pipe*.u_headroom.*}] \
        W [concat [data_pins u_pipe*.u_stage_w.*] [get_pins -of_objects $register_files -filter "name =~ waddr_in* || name =~ wdata_in* || name == wen_in"]] \
        pool_totals [data_pins {u_totals.* u_pipe*.u_pool_view.*}] \
        AXI [data_pins {u_axi_slave.* u_config.*}]
}

proc data_pins {patterns} {
    get_pins -of_objects [get_cells $patterns] -filter "direction == input && is_clock == 0"
}

# worst and total negative setup slack over the given pins
proc setup_slack {pins} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e29} continue
        incr count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total $count
}

proc report_stage_timing {stage} {
    global reports
    set lines [list [format "%-12s %10s %12s %8s" group wns_ps tns_ps ends]]
    set paths $reports/$stage.paths.rpt
    file delete $paths
    dict for {group pins} [stage_endpoints] {
        lassign [setup_slack $pins] worst total count
        lappend lines [format "%-12s %10.1f %12.1f %8d" $group $worst $total $count]
        set channel [open $paths a]
        puts $channel "# $group"
        close $channel
        report_checks -to $pins -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
            -fields {slew capacitance fanout} -digits 1 >> $paths
    }
    lappend lines [format "%-12s %10.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
    lappend lines [format "%-12s %10.1f %12.1f" hold [worst_slack -min] [total_negative_slack -min]]
    set table [open $reports/$stage.timing.rpt w]
    puts $table [join $lines \n]
    close $table
    puts [join $lines \n]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
}
