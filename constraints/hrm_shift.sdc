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
# scan_en is held high while the chains shift, which leaves the functional data inputs of the flip-flops to the functional mode
set_case_analysis 1 [get_ports scan_en]
