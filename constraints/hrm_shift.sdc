# clk and axi_clk
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock pin skew
# the two pins may be up to 25 ps apart in either direction, as in the functional mode
set pin_skew 25
set_clock_uncertainty -setup [expr {35 + $pin_skew}] -from clk -to axi_clk
set_clock_uncertainty -setup [expr {35 + $pin_skew}] -from axi_clk -to clk
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from clk -to axi_clk
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from axi_clk -to clk

# scan enable
# scan_en is free in this mode. It falls after the last shift cycle and rises after the capture cycle, so its tree to the
# scan-enable pins of every scan flip-flop and clock gate is timed here, together with the functional paths of the
# capture cycle. Its budget is in hrm_shift_scan.sdc, read after the ports.
