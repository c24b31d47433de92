# Where the hold paths into flip-flop D pins start, for the run records: each hold buffer is followed through
# repeaters to the D pins it reaches, and each such pin's worst hold path at FF, with the extracted parasitics,
# gives the start. Buffers are counted by the start of the paths that they lie on.
#   CHECK_DB=X.odb CHECK_SPEF=X.spef CHECK_OUT=FILE, run by the router as make grade-analysis and lp-analysis do
source [file dirname [info script]]/../flow/common.tcl

read_corner FF
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# D pins of flip-flops that a net reaches through repeaters
proc reached_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found "[$inst getName]/D"
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached_pins [$output getNet]]
                }
            }
        }
    }
    return $found
}

# start of a path by kind and place: register file, flip-flop by clock and module, or port
proc start_class {pin} {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[get_property $pin is_port]} {
        regsub -all {[0-9]+} [lindex [split [get_full_name $pin] {[}] 0] * port
        return "port $port"
    }
    if {$cell eq "fakeregfile_64x64"} {
        return "register file read data"
    }
    regsub {^u_pipe[0-9]} $name {u_pipe*} module
    regsub -all {\[[0-9]+\]} $module {[*]} module
    set module [join [lrange [split $module .] 0 [expr {min(1, [llength [split $module .]] - 2)}]] .]
    set clock [get_name [lindex [get_property [get_pins -of_objects $inst -filter "is_clock == 1"] clocks] 0]]
    return "flip-flop on $clock in [expr {$module eq "" ? "top" : $module}]"
}

set endpoints {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach pin [reached_pins [$iterm getNet]] {
                dict set endpoints $pin 1
            }
        }
    }
}
set buffers {}
set ends {}
foreach name [dict keys $endpoints] {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1] 0]
    if {$path eq ""} {
        error "hold_starts: no hold path to $name"
    }
    set class [start_class [get_property $path startpoint]]
    dict incr ends $class
    foreach point [get_property $path points] {
        set inst [get_cells -of_objects [get_property $point pin]]
        if {[string match hold* [get_full_name $inst]]} {
            dict set buffers $class [get_full_name $inst] 1
        }
    }
}
set out [open $::env(CHECK_OUT) w]
puts $out "# hold paths into flip-flop D pins through hold buffers, by start, at FF; [file tail $::env(CHECK_DB)]"
puts $out [format "%-60s %8s %8s" start d_pins buffers]
set rows {}
dict for {class count} $ends {
    lappend rows [list $class $count [expr {[dict exists $buffers $class] ? [dict size [dict get $buffers $class]] : 0}]]
}
set total_ends 0
set total_buffers 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts $out [format "%-60s %8d %8d" {*}$row]
    incr total_ends [lindex $row 1]
    incr total_buffers [lindex $row 2]
}
puts $out [format "%-60s %8d %8d" all $total_ends $total_buffers]
close $out
puts "hold_starts: wrote $::env(CHECK_OUT)"
