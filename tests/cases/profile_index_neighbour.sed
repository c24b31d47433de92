s/(cfg_addr\[4:2\] == entry)/(cfg_addr[4:2] == (entry ^ 1))/
