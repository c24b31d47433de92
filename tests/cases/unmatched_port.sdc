# a budget on a port that the block does not have
set_input_delay -clock clk -max 530 [get_ports upd4_valid]
