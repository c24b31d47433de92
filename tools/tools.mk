# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
SYNTH_EFFORT ?= high

# layout: every stage is an OpenROAD Tcl script
PNR_EXE ?= laypnr
PNR_CMD = $(PNR_EXE) -exit

# equivalence of the placed netlist with the RTL
EQUIV_CMD = python3 tools/equivalence.py
