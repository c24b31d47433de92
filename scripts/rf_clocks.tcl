# Register file clock pins on a routed database at SS, for the run records: the cell that drives each pin, its slew
# and its clock arrival against the mean arrival at the flip-flops.
#   CHECK_DB=X.odb CHECK_SPEF=X.spef CHECK_OUT=FILE, run by the router as make grade-analysis and lp-analysis do
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/report.tcl

read_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# arrival of the rising clock edge at a pin, midway between early and late
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "rf_clocks: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set flops [mean_clock_arrival clk slow]
set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set out [open $::env(CHECK_OUT) w]
puts $out "# register file clock pins at SS, [file tail $::env(CHECK_DB)]; mean arrival at the flip-flops of clk [format %.1f $flops] ps"
puts $out [format "%-28s %-28s %8s %10s %10s" pin driver slew_ps arrival_ps after_ps]
set arrivals {}
set slews {}
foreach pin [get_pins -of_objects $register_files -filter "is_clock == 1"] {
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set arrival [rising_arrival $pin]
    set slew [get_property $pin slew_max]
    lappend arrivals $arrival
    lappend slews $slew
    puts $out [format "%-28s %-28s %8.1f %10.1f %10.1f" [get_full_name $pin] \
        [[$driver getMaster] getName] $slew $arrival [expr {$arrival - $flops}]]
}
if {![llength $arrivals]} {
    error "rf_clocks: no register file clock pin"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out [format "%-28s %-28s %8.1f %10.1f %10.1f" "mean (slew: worst)" "" [tcl::mathfunc::max {*}$slews] $mean [expr {$mean - $flops}]]
close $out
puts "rf_clocks: wrote $::env(CHECK_OUT)"
