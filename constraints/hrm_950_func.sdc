# clk and axi_clk of the 950 MHz grade
# The grade differs from constraints/hrm_func.sdc in its two periods alone: uncertainty, pin skew, scan enable,
# drivers, loads, derates and the port budgets of constraints/hrm_ports.sdc stay as the specification gives them.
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
# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file has a typical view only, so it takes twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
