# one channel group of spares moved 12 um north, as legalization could move spares that are not fixed
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set shift [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![string match spare_20_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
}
write_db $::env(CHECK_OUT)
