proc bus {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc update_pins {pipe} {
    concat upd${pipe}_valid upd${pipe}_release [bus upd${pipe}_port 3 0] [bus upd${pipe}_prio 2 0] [bus upd${pipe}_bytes 13 0]
}

proc result_pins {pipe} {
    concat adm${pipe}_valid adm${pipe}_admit [bus adm${pipe}_pool 1 0] \
        pause${pipe}_valid [bus pause${pipe}_port 3 0] [bus pause${pipe}_xoff 7 0] [bus pause${pipe}_quanta 15 0]
}

proc axi_write_pins {} {
    concat s_axi_awvalid s_axi_awready [bus s_axi_awaddr 15 0] \
        s_axi_wvalid s_axi_wready [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] \
        s_axi_bvalid s_axi_bready [bus s_axi_bresp 1 0]
}

proc axi_read_pins {} {
    concat s_axi_arvalid s_axi_arready [bus s_axi_araddr 15 0] \
        s_axi_rvalid s_axi_rready [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0]
}

proc clock_pins {} {
    list clk rst_n axi_clk axi_rst_n
}

proc scan_pins {} {
    concat scan_en [bus scan_in 7 0] [bus scan_out 7 0]
}

# spreads pins evenly from one point to another along an edge, each on the nearest track of its layer
proc place_row {names layer edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position $from
    foreach name $names {
        set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west  { set location [list 0.048 $track] }
            east  { set location [list [expr {$::die_width - 0.048}] $track] }
            north { set location [list $track [expr {$::die_height - 0.048}]] }
            south { set location [list $track 0.048] }
        }
        set size [expr {$edge in {west east} ? {0.096 0.024} : {0.024 0.096}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
