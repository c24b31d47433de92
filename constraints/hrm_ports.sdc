# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register file has a typical view only, so it takes twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# update inputs
set_input_delay {*}$core_edge -max 530 [get_ports upd*]
set_input_delay {*}$core_edge -min 0 [get_ports upd*]

# admit and pause outputs
set_output_delay {*}$core_edge -max 470 [get_ports adm*]
set_output_delay {*}$core_edge -min 0 [get_ports adm*]
set_output_delay {*}$core_edge -max 640 [get_ports pause*]
set_output_delay {*}$core_edge -min 0 [get_ports pause*]

# AXI slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_edge -max 1180 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 1180 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# resets
# Each reset comes from a register of its own clock outside the block and drives the reset logic directly. The budgets
# are fixed times for every build that reads this file: half of the 850 MHz periods (588 and 1,176 ps) is given to the
# wiring outside, and the rest of each period to the buffer tree and gates inside (465 and 929 ps at 950 MHz).
set_input_delay {*}$core_edge -max 588 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max 1176 [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_rst_n]

# scan ports
# both clocks run alike while the chains shift, so every scan port is timed against clk
# mode func holds scan_en low, mode shift gives it a budget of its own, and the flow, which leaves it free, times it here
set_input_delay {*}$core_edge -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
