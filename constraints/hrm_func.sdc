# clk and axi_clk
# axi_clk is divided from clk outside the block, with its rising edges on every second clk edge, so paths between the two are timed as synchronous
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock pin skew
# The divider and the axi_clk branch lie outside the block, so the two pins may be up to 25 ps apart in either
# direction at any corner. Paths between the clocks carry that skew on top of the uncertainty.
set pin_skew 25
set_clock_uncertainty -setup [expr {35 + $pin_skew}] -from clk -to axi_clk
set_clock_uncertainty -setup [expr {35 + $pin_skew}] -from axi_clk -to clk
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from clk -to axi_clk
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from axi_clk -to clk

# scan enable
# scan_en is held low in functional operation, which leaves the scan inputs of the flip-flops and clock gates to the shift mode
set_case_analysis 0 [get_ports scan_en]
