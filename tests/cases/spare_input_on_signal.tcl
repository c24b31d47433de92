# one spare input taken off its group's tie onto a signal net, as a metal fix that forgot to record it would leave it
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_00_nand2_0]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]] && [llength [$net getITerms]] > 1} {
        set signal $net
        break
    }
}
set pin [$spare findITerm A]
set tie [$pin getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $signal
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "spare_00_nand2_0/A moved onto [$signal getName]"
write_db $::env(CHECK_OUT)
