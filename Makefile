include tools/tools.mk

DESIGN_NAME := hrm
NUM_CORES ?= 4

PLATFORM_DIR := build/platform/asap7
FLOW_DIR := build/flow
RESULTS_DIR := $(FLOW_DIR)/results
REPORTS_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps
SYNTH_DIR := $(FLOW_DIR)/synth

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := constraints/hrm_func.sdc constraints/hrm_ports.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# cells: three flavours, RVT first
VT_LIST := RVT LVT SLVT
MACROS := fakeregfile_64x64
RESETS := rst_n axi_rst_n
# no scan twin (DFFHQx4, falling-edge and asynchronous flip-flops, latches), the platform's congestion list, and FAx1,
# whose slow carry output cost 250 ps on the stage W path after placement
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* FAx1*
SYNTH_DONT_USE := $(DONT_USE) SDF*

export DESIGN_NAME NUM_CORES PLATFORM_DIR RESULTS_DIR REPORTS_DIR LOG_DIR STAMP_DIR SYNTH_DIR
export RTL_FILES SDC_FILES SIGNOFF_SDC_DIR VT_LIST MACROS RESETS DONT_USE SYNTH_DONT_USE SYNTH_EFFORT
export NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export REDO_SETTINGS = $(DESIGN_NAME) $(VT_LIST) $(MACROS) $(RESETS) $(DONT_USE) $(SYNTH_EFFORT) $(FLOW_HOME)

REDO := sh flow/redo.sh
FLOW_TCL := flow/common.tcl
ODB = $(RESULTS_DIR)/$(1).odb

.PHONY: platform synth setup floorplan pdn scan place equivalence early check-floorplan check-withdrawn check-flow ci-flow \
	test-checks clean-flow

platform:
	@$(REDO) platform "flow/platform.sh" "$(PLATFORM_DIR)/lef/$(MACROS).lef" sh flow/platform.sh $(PLATFORM_DIR)

synth: platform
	@mkdir -p $(SYNTH_DIR)
	@$(REDO) synth "$(STAMP_DIR)/platform.sha $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk" "$(NETLIST)" $(SYNTH_CMD)

setup: synth
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	@$(REDO) setup "$(NETLIST) $(SDC_FILES) $(FLOW_TCL) flow/setup.tcl" "$(call ODB,1_setup)" $(PNR_CMD) flow/setup.tcl

floorplan: setup
	@$(REDO) floorplan "$(call ODB,1_setup) $(SDC_FILES) $(FLOW_TCL) flow/floorplan.tcl flow/pins.tcl" "$(call ODB,2_floorplan)" $(PNR_CMD) flow/floorplan.tcl

pdn: floorplan
	@$(REDO) pdn "$(call ODB,2_floorplan) $(SDC_FILES) $(FLOW_TCL) flow/pdn.tcl" "$(call ODB,3_pdn)" $(PNR_CMD) flow/pdn.tcl

scan: pdn
	@$(REDO) scan "$(call ODB,3_pdn) $(SDC_FILES) $(FLOW_TCL) flow/scan.tcl" "$(call ODB,4_scan)" $(PNR_CMD) flow/scan.tcl

place: scan
	@$(REDO) place "$(call ODB,4_scan) $(SDC_FILES) $(FLOW_TCL) flow/place.tcl flow/guides.tcl flow/stitch.tcl flow/report.tcl" \
		"$(call ODB,5_place) $(RESULTS_DIR)/5_place.def $(RESULTS_DIR)/5_place.v" $(PNR_CMD) flow/place.tcl

equivalence: place
	@$(REDO) equivalence "$(RESULTS_DIR)/5_place.v $(RTL_FILES) tools/equivalence.py" "" $(EQUIV_CMD) $(RESULTS_DIR)/5_place.v $(FLOW_DIR)/equivalence

early: place
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/5_place.def

check-floorplan: place
	CHECK_DB=$(RESULTS_DIR)/5_place.odb $(PNR_CMD) scripts/check_floorplan.tcl

# one database a session
check-withdrawn: place
	CHECK_FILES="$(NETLIST) $(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/5_place.def $(RESULTS_DIR)/5_place.v" $(PNR_CMD) scripts/check_withdrawn.tcl
	CHECK_FILES=$(RESULTS_DIR)/5_place.odb $(PNR_CMD) scripts/check_withdrawn.tcl

check-flow: place
	CHECK_DB=$(RESULTS_DIR)/5_place.odb $(PNR_CMD) scripts/check_flow.tcl

ci-flow: check-flow check-floorplan check-withdrawn

clean-flow:
	rm -rf $(FLOW_DIR)

# every own check must fail on its bad input from tests/cases
BAD_DIR := $(FLOW_DIR)/bad_inputs
test-checks: place
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/floorplan_bank0_unmirrored.sed $(RESULTS_DIR)/5_place.def > $(BAD_DIR)/bank0_unmirrored.def
	@CHECK_DB=$(BAD_DIR)/bank0_unmirrored.def $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_floorplan.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL pipe0 orientation' $(BAD_DIR)/check_floorplan.log \
		|| { echo "check_floorplan did not fail on bank 0 unmirrored"; exit 1; }
	@CHECK_FILES=tests/cases/withdrawn_register_file.v $(PNR_CMD) scripts/check_withdrawn.tcl > $(BAD_DIR)/check_withdrawn.log 2>&1; \
		test $$? -ne 0 && grep -q 'fakeregfile_128x64 is used' $(BAD_DIR)/check_withdrawn.log \
		|| { echo "check_withdrawn did not fail on the withdrawn register file"; exit 1; }
	@SDC_FILES="$(SDC_FILES) tests/cases/unmatched_port.sdc" REPORTS_DIR=$(BAD_DIR) CHECK_DB=$(RESULTS_DIR)/5_place.odb \
		$(PNR_CMD) scripts/check_flow.tcl > $(BAD_DIR)/check_flow.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL constraints' $(BAD_DIR)/check_flow.log \
		|| { echo "check_flow did not fail on a constraint that matches nothing"; exit 1; }
	@echo "test-checks: each check failed on its bad input"
