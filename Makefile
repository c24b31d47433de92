include tools/tools.mk

DESIGN_NAME := hrm
NUM_CORES ?= 4

# the installed flow scripts, whose ASAP7 platform the set-up copies
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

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

PHONY_ECO := base eco-patch eco eco-route eco-frozen bench
.PHONY: $(PHONY_ECO) function ci fourstate test-fourstate signoff platform synth setup floorplan pdn scan place cts groute route gds image equivalence early check-floorplan \
	check-withdrawn check-routed check-flow scan-sim ci-flow test-checks clean-flow views check-views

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

# clock trees, routing and the GDS
# detailed routing may take more threads when nothing else heavy runs, and the hold margin holds at both corners
ROUTE_CORES ?= 8
HOLD_SLACK_MARGIN ?= 10
GDS := $(RESULTS_DIR)/$(DESIGN_NAME).gds
IMAGE := $(REPORTS_DIR)/$(DESIGN_NAME).png
CLOCKED_TCL := $(FLOW_TCL) flow/report.tcl

cts: place
	@$(REDO) cts "$(call ODB,5_place) $(SDC_FILES) $(CLOCKED_TCL) flow/cts.tcl" "$(call ODB,6_cts)" \
		env CTS_ARGS="$(CTS_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) $(PNR_CMD) flow/cts.tcl

groute: cts
	@$(REDO) groute "$(call ODB,6_cts) $(SDC_FILES) $(CLOCKED_TCL) flow/groute.tcl" "$(call ODB,7_groute)" \
		env GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) $(PNR_CMD) flow/groute.tcl

route: groute
	@$(REDO) route "$(call ODB,7_groute) $(SDC_FILES) $(CLOCKED_TCL) flow/route.tcl" \
		"$(call ODB,8_route) $(RESULTS_DIR)/8_route.def $(RESULTS_DIR)/8_route.v" \
		env DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" ROUTE_CORES=$(ROUTE_CORES) $(PNR_CMD) flow/route.tcl

# release 1.0's routed database, the base of the ECO, rebuilt by release 1.0's own flow from the release commit
RELEASE_BASE := faa7e1f
BASE_SRC := build/base/src
BASE_FLOW := $(BASE_SRC)/build/flow
BASE_ROUTED := $(BASE_FLOW)/results/8_route
base:
	@sh flow/base.sh $(RELEASE_BASE) $(BASE_SRC)
	@$(MAKE) --no-print-directory -C $(BASE_SRC) route NUM_CORES=$(NUM_CORES)

# release 1.1: the new RTL's changes brought into the base by a patch, placed, repaired and routed with the base held
ECO_LIBS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
ECO_PATCH := $(RESULTS_DIR)/9_eco_patch
LAYOUT := 9_eco

eco-patch: synth base
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	@$(REDO) eco_patch "$(BASE_ROUTED).v $(NETLIST) flow/eco_patch.py" "$(ECO_PATCH).tcl $(ECO_PATCH).json" \
		python3 flow/eco_patch.py --base $(BASE_ROUTED).v --new $(NETLIST) --liberty $(ECO_LIBS) --ignore-port 'scan_out*' \
		--out $(ECO_PATCH).json --tcl $(ECO_PATCH).tcl

eco: eco-patch
	@$(REDO) eco "$(BASE_ROUTED).odb $(BASE_FLOW)/reports/scan_chains.rpt $(ECO_PATCH).tcl $(SDC_FILES) $(CLOCKED_TCL) flow/eco.tcl" \
		"$(call ODB,9_1_eco) $(RESULTS_DIR)/9_1_eco.def" \
		env ECO_BASE=$(BASE_ROUTED).odb ECO_BASE_CHAINS=$(BASE_FLOW)/reports/scan_chains.rpt ECO_PATCH_TCL=$(ECO_PATCH).tcl \
		GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) $(PNR_CMD) flow/eco.tcl

eco-route: eco
	@$(REDO) eco_route "$(call ODB,9_1_eco) $(SDC_FILES) $(CLOCKED_TCL) flow/route.tcl" \
		"$(call ODB,$(LAYOUT)) $(RESULTS_DIR)/$(LAYOUT).def $(RESULTS_DIR)/$(LAYOUT).v $(RESULTS_DIR)/$(LAYOUT).spef" \
		env ROUTE_FROM=9_1_eco ROUTE_TO=$(LAYOUT) DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" ROUTE_CORES=$(ROUTE_CORES) \
		$(PNR_CMD) flow/route.tcl

# the cells that the ECO removes are the sign-off's [frozen] exceptions, committed in signoff/hrm.eco.toml, which
# must equal what this build removed
eco-frozen: eco
	python3 flow/eco_frozen.py $(REPORTS_DIR)/9_eco_changes.rpt $(FLOW_DIR)/hrm.eco.toml
	@cmp -s $(FLOW_DIR)/hrm.eco.toml signoff/hrm.eco.toml \
		|| { echo "signoff/hrm.eco.toml differs from this build's removed cells in $(FLOW_DIR)/hrm.eco.toml"; exit 1; }

# every macro without a layout of its own stays an empty cell in the GDS
gds: eco-route
	@$(REDO) gds "$(RESULTS_DIR)/$(LAYOUT).def $(STAMP_DIR)/platform.sha flow/gds.py" "$(GDS)" \
		env GDS_DEF=$(RESULTS_DIR)/$(LAYOUT).def GDS_OUT=$(GDS) GDS_ALLOW_EMPTY="^($(subst $(eval) ,|,$(MACROS)))$$" \
		$(KLAYOUT_CMD) flow/gds.py

image: gds
	@$(REDO) image "$(GDS) flow/image.py" "$(IMAGE)" \
		env IMAGE_GDS=$(GDS) IMAGE_OUT=$(IMAGE) IMAGE_WIDTH=600 $(KLAYOUT_CMD) flow/image.py

# hand-off views of the routed block
# each mode and corner's timing model, the block's own timing of the arcs that the check compares with it, and each
# mode's constraints come from a session of their own
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_WORK_DIR := $(FLOW_DIR)/views_work
VIEWS_TIMING_DIR := $(REPORTS_DIR)/views
MODELS := func_slow func_fast shift_slow shift_fast
VIEW_FILES := $(addprefix $(DESIGN_NAME),.lef .v .spef _pins.csv $(MODELS:%=_%.lib) _func.sdc _shift.sdc)
SHIFT_SDC_FILES := constraints/hrm_shift.sdc constraints/hrm_ports.sdc constraints/hrm_shift_scan.sdc
VIEWS_INPUTS := $(call ODB,$(LAYOUT)) $(RESULTS_DIR)/$(LAYOUT).v $(RESULTS_DIR)/$(LAYOUT).spef $(FLOW_TCL) flow/views.tcl
VIEWS_PART = $(REDO) views_$(1) "$(VIEWS_INPUTS) $(2)" "$(3)" \
	env VIEWS_PART=$(1) VIEWS_LAYOUT=$(LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK_DIR=$(VIEWS_WORK_DIR) VIEWS_TIMING_DIR=$(VIEWS_TIMING_DIR) \
	SDC_FILES="$(2)" $(PNR_CMD) flow/views.tcl
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)$(1)

views: eco-route
	@$(call VIEWS_PART,func_slow,$(SDC_FILES),$(call VIEW,_func_slow.lib))
	@$(call VIEWS_PART,func_fast,$(SDC_FILES),$(call VIEW,_func_fast.lib))
	@$(call VIEWS_PART,shift_slow,$(SHIFT_SDC_FILES),$(call VIEW,_shift_slow.lib))
	@$(call VIEWS_PART,shift_fast,$(SHIFT_SDC_FILES),$(call VIEW,_shift_fast.lib))
	@$(call VIEWS_PART,timing_func_slow,$(SDC_FILES),$(VIEWS_TIMING_DIR)/func_slow.rpt)
	@$(call VIEWS_PART,timing_func_fast,$(SDC_FILES),$(VIEWS_TIMING_DIR)/func_fast.rpt)
	@$(call VIEWS_PART,timing_shift_slow,$(SHIFT_SDC_FILES),$(VIEWS_TIMING_DIR)/shift_slow.rpt)
	@$(call VIEWS_PART,timing_shift_fast,$(SHIFT_SDC_FILES),$(VIEWS_TIMING_DIR)/shift_fast.rpt)
	@$(call VIEWS_PART,func,$(SDC_FILES),$(call VIEW,_func.sdc))
	@$(call VIEWS_PART,shift,$(SHIFT_SDC_FILES),$(call VIEW,_shift.sdc))
	@$(call VIEWS_PART,common,,$(call VIEW,.lef) $(call VIEW,.v) $(call VIEW,.spef) $(call VIEW,_pins.csv))

check-views: views
	python3 scripts/check_views.py $(VIEWS_DIR) --top $(DESIGN_NAME) --timing $(VIEWS_TIMING_DIR)

# shift through every chain of the routed netlist
SCAN_SIM_DIR := $(FLOW_DIR)/scan_sim
SCAN_SIM = SCAN_SIM_CMD="$(SCAN_SIM_CMD)" python3 scripts/scan_sim.py --chains $(REPORTS_DIR)/scan_chains.rpt --top $(DESIGN_NAME) \
	--platform $(PLATFORM_DIR) --flavours "$(VT_LIST)" --models "$(MACROS:%=model/%.v)"
scan-sim: eco-route
	$(SCAN_SIM) --netlist $(RESULTS_DIR)/$(LAYOUT).v --work $(SCAN_SIM_DIR)/routed

# the ECO'd routed netlist against the new RTL, and the base against release 1.0's RTL
equivalence: eco-route
	@$(REDO) equivalence "$(RESULTS_DIR)/$(LAYOUT).v $(RTL_FILES) tools/equivalence.py" "" \
		$(EQUIV_CMD) $(RESULTS_DIR)/$(LAYOUT).v $(FLOW_DIR)/equivalence
	@$(REDO) equivalence_base "$(BASE_ROUTED).v tools/equivalence.py" "" \
		env RTL_FILES="$(sort $(wildcard $(BASE_SRC)/rtl/*.v))" SYNTH_DIR=$(BASE_FLOW)/synth \
		$(EQUIV_CMD) $(BASE_ROUTED).v $(FLOW_DIR)/equivalence_base

early: eco
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/9_1_eco.def

check-floorplan: eco
	CHECK_DB=$(RESULTS_DIR)/9_1_eco.odb $(PNR_CMD) scripts/check_floorplan.tcl

# the same items on the routed database, where repair has put buffers and inverters into the chains
check-routed: eco-route
	CHECK_DB=$(RESULTS_DIR)/$(LAYOUT).odb $(PNR_CMD) scripts/check_floorplan.tcl

# one database a session
check-withdrawn: eco-route
	CHECK_FILES="$(NETLIST) $(RESULTS_DIR)/9_1_eco.def $(RESULTS_DIR)/$(LAYOUT).def $(RESULTS_DIR)/$(LAYOUT).v" $(PNR_CMD) scripts/check_withdrawn.tcl
	CHECK_FILES=$(RESULTS_DIR)/$(LAYOUT).odb $(PNR_CMD) scripts/check_withdrawn.tcl

check-flow: eco
	CHECK_DB=$(RESULTS_DIR)/9_1_eco.odb $(PNR_CMD) scripts/check_flow.tcl

ci-flow: check-flow check-floorplan check-withdrawn

clean-flow:
	rm -rf $(FLOW_DIR)

# every own check must fail on its bad input from tests/cases
BAD_DIR := $(FLOW_DIR)/bad_inputs
test-checks: eco-route views
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/floorplan_bank0_unmirrored.sed $(RESULTS_DIR)/9_1_eco.def > $(BAD_DIR)/bank0_unmirrored.def
	@CHECK_DB=$(BAD_DIR)/bank0_unmirrored.def $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_floorplan.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL pipe0 orientation' $(BAD_DIR)/check_floorplan.log \
		|| { echo "check_floorplan did not fail on bank 0 unmirrored"; exit 1; }
	@sed -f tests/cases/floorplan_die_widened.sed $(RESULTS_DIR)/9_1_eco.def > $(BAD_DIR)/die_widened.def
	@CHECK_DB=$(BAD_DIR)/die_widened.def $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_outline.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL outline' $(BAD_DIR)/check_outline.log \
		|| { echo "check_floorplan did not fail on a die wider than the frozen outline"; exit 1; }
	@sed -f tests/cases/floorplan_netlist_grown.sed $(NETLIST) > $(BAD_DIR)/netlist_grown.v
	@NETLIST=$(BAD_DIR)/netlist_grown.v CHECK_DB=$(RESULTS_DIR)/9_1_eco.odb $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_utilization.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL utilization' $(BAD_DIR)/check_utilization.log \
		|| { echo "check_floorplan did not fail on a netlist grown by two register files"; exit 1; }
	@CHECK_FILES=tests/cases/withdrawn_register_file.v $(PNR_CMD) scripts/check_withdrawn.tcl > $(BAD_DIR)/check_withdrawn.log 2>&1; \
		test $$? -ne 0 && grep -q 'fakeregfile_128x64 is used' $(BAD_DIR)/check_withdrawn.log \
		|| { echo "check_withdrawn did not fail on the withdrawn register file"; exit 1; }
	@SDC_FILES="$(SDC_FILES) tests/cases/unmatched_port.sdc" REPORTS_DIR=$(BAD_DIR) CHECK_DB=$(RESULTS_DIR)/9_1_eco.odb \
		$(PNR_CMD) scripts/check_flow.tcl > $(BAD_DIR)/check_flow.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL constraints' $(BAD_DIR)/check_flow.log \
		|| { echo "check_flow did not fail on a constraint that matches nothing"; exit 1; }
	@sed -f tests/cases/eco_new_netlist_changed.sed $(NETLIST) > $(BAD_DIR)/eco_new_netlist_changed.v
	@python3 flow/eco_patch.py --base $(BASE_ROUTED).v --new $(BAD_DIR)/eco_new_netlist_changed.v --liberty $(ECO_LIBS) \
		--ignore-port 'scan_out*' --verify $(ECO_PATCH).json > $(BAD_DIR)/eco_verify.log 2>&1; \
		test $$? -ne 0 && grep -q '^eco_patch: FAIL verify' $(BAD_DIR)/eco_verify.log \
		|| { echo "the patch check did not fail on a new netlist with one gate changed"; exit 1; }
	@sed -f tests/cases/scan_chain_broken.sed $(RESULTS_DIR)/$(LAYOUT).v > $(BAD_DIR)/scan_chain_broken.v
	@$(SCAN_SIM) --netlist $(BAD_DIR)/scan_chain_broken.v --work $(SCAN_SIM_DIR)/broken > $(BAD_DIR)/scan_sim.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL chain' $(BAD_DIR)/scan_sim.log \
		|| { echo "scan_sim did not fail on a broken chain"; exit 1; }
	@rm -rf $(BAD_DIR)/views && mkdir -p $(BAD_DIR)/views
	@for view in $(filter-out $(DESIGN_NAME).lef,$(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(BAD_DIR)/views/$$view; done
	@sed -f tests/cases/views_lef_pin_dropped.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(BAD_DIR)/views/$(DESIGN_NAME).lef
	@python3 scripts/check_views.py $(BAD_DIR)/views --top $(DESIGN_NAME) --timing $(VIEWS_TIMING_DIR) > $(BAD_DIR)/check_views.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL pins: $(DESIGN_NAME).lef lacks' $(BAD_DIR)/check_views.log \
		|| { echo "check_views did not fail on an abstract without adm0_valid"; exit 1; }
	@rm -rf $(BAD_DIR)/models && mkdir -p $(BAD_DIR)/models
	@for view in $(filter-out $(DESIGN_NAME)_func_slow.lib,$(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(BAD_DIR)/models/$$view; done
	@sed -f tests/cases/views_model_arc_optimistic.sed $(VIEWS_DIR)/$(DESIGN_NAME)_func_slow.lib > $(BAD_DIR)/models/$(DESIGN_NAME)_func_slow.lib
	@python3 scripts/check_views.py $(BAD_DIR)/models --top $(DESIGN_NAME) --timing $(VIEWS_TIMING_DIR) > $(BAD_DIR)/check_models.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL timing: $(DESIGN_NAME)_func_slow.lib adm0_admit rise from clk, late delay' $(BAD_DIR)/check_models.log \
		|| { echo "check_views did not fail on a clock-to-output arc below the block's own timing"; exit 1; }
	@echo "test-checks: each check failed on its bad input"

# sign-off of the sources alone: lock, design, bench on the RTL, coverage and mutants
function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# no control output unknown after either reset, and the check fails on a valid without reset
fourstate:
	$(FOURSTATE_CMD)

test-fourstate:
	@mkdir -p $(FLOW_DIR)
	@$(FOURSTATE_CMD) --rtl-sed tests/cases/fourstate_valid_no_reset.sed > $(FLOW_DIR)/fourstate_bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^FOURSTATE FAIL' $(FLOW_DIR)/fourstate_bad.log \
		|| { echo "fourstate did not fail on a valid without reset"; exit 1; }
	@echo "test-fourstate: the check failed on its bad input"

# continuous integration, the README's test command
# every bench run, the twelve of the sign-off and the flow control runs, on the RTL, and the reference model against
# the hand-computed cases, which must also fail on a wrong copy of them
bench:
	sh tb/run_bench.sh
	sh tb/run_bench.sh --cases tests/cases/model_cases.txt
	@mkdir -p build/bench
	@sh tb/run_bench.sh --cases tests/cases/model_cases_bad.txt > build/bench/model_cases_bad.log 2>&1; \
		test $$? -ne 0 && grep -q 'MODEL CHECK FAIL line 31' build/bench/model_cases_bad.log \
		|| { echo "the model check did not fail on the wrong case at line 31"; exit 1; }
	@echo "bench: the model check failed on its wrong case"

ci: bench function eco-frozen ci-flow test-checks check-views scan-sim check-routed equivalence early fourstate test-fourstate
	@echo "ci: passed"

# the whole sign-off from a clean checkout, with the project's own checks
# SIGNOFF_ARGS=--record writes runs/signoff.csv after a change that moves the figures
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
signoff: eco-frozen image check-views scan-sim fourstate check-routed check-withdrawn
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
