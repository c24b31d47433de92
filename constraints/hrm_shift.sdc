# clk and axi_clk
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# scan_en is held high while the chains shift, which leaves the functional data inputs of the flip-flops to the functional mode
set_case_analysis 1 [get_ports scan_en]
