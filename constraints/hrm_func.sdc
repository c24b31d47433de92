# clk and axi_clk
# axi_clk is divided from clk outside the block, with its rising edges on every second clk edge, so paths between the two are timed as synchronous
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# scan_en is held low in functional operation, which leaves the scan inputs of the flip-flops and clock gates to the shift mode
set_case_analysis 0 [get_ports scan_en]
