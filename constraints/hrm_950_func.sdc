# clk and axi_clk of the 950 MHz grade
# This file takes the place of constraints/hrm_func.sdc in the grade's mode func and differs from it in the two
# periods alone. Drivers, loads, derates and port budgets are those of constraints/hrm_ports.sdc, read after it.
set clk_period 1052.6
set axi_clk_period [expr {2 * $clk_period}]
# axi_clk is divided from clk outside the block, with its rising edges on every second clk edge, so paths between the two are timed as synchronous
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period -waveform [list 0 $clk_period] [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock pin skew
# The divider and the axi_clk branch lie outside the block, so the two pins may be up to 25 ps apart in either
# direction at any corner. Paths between the clocks carry that skew on top of the uncertainty.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {35 + 25}] -from $launch -to $capture
    set_clock_uncertainty -hold [expr {8 + 25}] -from $launch -to $capture
}

# scan enable
# scan_en is held low in functional operation, which leaves the scan inputs of the flip-flops and clock gates to the shift mode
set_case_analysis 0 [get_ports scan_en]
