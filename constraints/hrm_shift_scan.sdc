# scan enable
# scan_en switches between the last shift cycle and the capture cycle, so mode shift times it against clk with half of
# the shift period left to the test controller and the wiring outside the block. This replaces the scan inputs' budget
# that hrm_ports.sdc gives it and that the flow keeps, at the core clock.
set_input_delay {*}$core_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
