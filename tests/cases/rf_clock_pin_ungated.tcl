# one register file clock pin taken back onto the ungated clock, as a tree stage that traced it through its gate would
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pin [[$block findInst u_pipe0.u_bank0.u_ram] findITerm rclk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
write_db $::env(CHECK_OUT)
