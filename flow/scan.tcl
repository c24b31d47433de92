source [file dirname [info script]]/common.tcl
open_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# every plain rising-edge flip-flop becomes the scan flip-flop of the same drive and flavour
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        if {[string match DFF* $name]} {
            lappend left "[$inst getName] ($name)"
        }
        continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
        error "scan: $name of [$inst getName] has no scan twin"
    }

    # the scan flip-flop has more pins, so the instance is made anew under its own name with its nets
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $instance_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $left]} {
    error "scan: flip-flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan: $swapped flip-flops swapped"
global_connect

write_db $results/4_scan.odb
