# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
SYNTH_EFFORT ?= high

# layout: every stage is an OpenROAD Tcl script
PNR_EXE ?= laypnr
PNR_CMD = $(PNR_EXE) -exit

# the router's own options: skew bounded, since its tree builder otherwise spends skew on timing
CTS_ARGS ?= -max_skew 40
# the low-power build's tree: leaves aimed at the 45 ps that the other builds' trees reach, since where its rows have
# room the builder otherwise aims at the libraries' 37.5 ps and more than doubles the tree (run 17's record)
LP_CTS_ARGS ?= $(CTS_ARGS) -max_slew 45
GLOBAL_ROUTE_ARGS ?= -verbose
DETAILED_ROUTE_ARGS ?=

# GDS merge and picture
KLAYOUT_CMD = klayout -zz -r

# equivalence of the placed netlist with the RTL
EQUIV_CMD = python3 tools/equivalence.py

# scan shift on the routed netlist: the simulator's Verilator interface, so that Verilator itself can stand in
SCAN_SIM_CMD ?= poppy verilate

# four-state simulation of the RTL after each reset
FOURSTATE_CMD = sh tools/fourstate.sh

# the gated register file wrapper against the ungated register file, in simulation
WRAPPER_CHECK_CMD = sh tools/wrapper_check.sh

# the gated register file wrapper against the ungated one, proved: the gated wrapper synthesized, its clock gates taken
# as enables
WRAPPER_PROOF_CMD = python3 tools/wrapper_proof.py

# equivalence of two RTL copies outside a black box; Yosys, since eqcheck takes no second reference as its candidate
RTL_EQUIV_CMD = python3 tools/rtl_equivalence.py

# every tool of the flow is installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) eqcheck poppy klayout verilator yosys signoff; do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed" >&2; exit 1; }; done
	@echo "tool-check: every tool is installed"
