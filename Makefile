include tools/tools.mk

DESIGN_NAME := hrm
NUM_CORES ?= 4

# the installed flow scripts, whose ASAP7 platform the set-up copies
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM_DIR := build/platform/asap7
# release 1.0's flow folder; a grade's make (GRADE below) runs the same stages in a folder of its own
BASE_FLOW_DIR := build/flow
FLOW_DIR := $(BASE_FLOW_DIR)
PLATFORM_STAMP_DIR := $(BASE_FLOW_DIR)/stamps
PLATFORM_STAMP := $(PLATFORM_STAMP_DIR)/platform.sha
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

.PHONY: platform synth setup floorplan pdn scan place cts groute route gds image equivalence early check-floorplan \
	check-routed check-withdrawn check-flow ci-flow scan-sim fourstate clean-flow eco-src eco-synth eco-patch eco eco-route \
	eco-gds eco-image eco-bench eco-equivalence eco-early eco-check-floorplan eco-check-routed eco-check-withdrawn \
	eco-check-flow eco-scan-sim eco-fourstate eco-frozen eco-analysis views check-views base-views check-abstract test-checks \
	test-fourstate bench $(foreach build,grade lp spare,$(addprefix $(build)-,src place cts route gds views ci checks analysis)) lp-test-checks lp-fourstate lp-wrapper lp-rtl-equivalence spare-test-checks spare-test-views spare-picture \
	function ci ci-sources ci-layout signoff release

platform:
	@STAMP_DIR=$(PLATFORM_STAMP_DIR) LOG_DIR=$(BASE_FLOW_DIR)/logs $(REDO) platform "flow/platform.sh" "$(PLATFORM_DIR)/lef/$(MACROS).lef" sh flow/platform.sh $(PLATFORM_DIR)

synth: platform
	@mkdir -p $(SYNTH_DIR)
	@$(REDO) synth "$(PLATFORM_STAMP) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk" "$(NETLIST)" $(SYNTH_CMD)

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

# SCAN_ORDER = leaf orders the scan chains by clock leaf after the tree is built (the grade's setting)
SCAN_ORDER :=
# levels of the clock tree above the nearest leaf from which each register file's clock buffer is driven; empty is one
RF_CLOCK_LEVELS :=
# register file clock pins driven by clock gates of their own, and how (flow/cts.tcl; release 1.5's setting)
RF_CLOCK_GATES :=
# SPARE_CELLS = 1 adds the groups of spare cells of flow/spare.tcl once the tree is built (release 1.6's setting)
SPARE_CELLS :=
cts: place
	@$(REDO) cts "$(call ODB,5_place) $(SDC_FILES) $(CLOCKED_TCL) flow/cts.tcl $(if $(SCAN_ORDER),flow/restitch.tcl) \
		$(if $(SPARE_CELLS),flow/spare.tcl)" "$(call ODB,6_cts)" env CTS_ARGS="$(CTS_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
		$(if $(SCAN_ORDER),SCAN_ORDER=$(SCAN_ORDER)) $(if $(RF_CLOCK_LEVELS),RF_CLOCK_LEVELS=$(RF_CLOCK_LEVELS)) \
		$(if $(RF_CLOCK_GATES),RF_CLOCK_GATES=$(RF_CLOCK_GATES)) $(if $(SPARE_CELLS),SPARE_CELLS=$(SPARE_CELLS)) \
		$(PNR_CMD) flow/cts.tcl

groute: cts
	@$(REDO) groute "$(call ODB,6_cts) $(SDC_FILES) $(CLOCKED_TCL) flow/groute.tcl" "$(call ODB,7_groute)" \
		env GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) $(PNR_CMD) flow/groute.tcl

route: groute
	@$(REDO) route "$(call ODB,7_groute) $(SDC_FILES) $(CLOCKED_TCL) flow/route.tcl" \
		"$(call ODB,8_route) $(RESULTS_DIR)/8_route.def $(RESULTS_DIR)/8_route.v" \
		env DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" ROUTE_CORES=$(ROUTE_CORES) $(PNR_CMD) flow/route.tcl

# every macro without a layout of its own stays an empty cell in the GDS
gds: route
	@$(REDO) gds "$(RESULTS_DIR)/8_route.def $(PLATFORM_STAMP) flow/gds.py" "$(GDS)" \
		env GDS_DEF=$(RESULTS_DIR)/8_route.def GDS_OUT=$(GDS) GDS_ALLOW_EMPTY="^($(subst $(eval) ,|,$(MACROS)))$$" \
		$(KLAYOUT_CMD) flow/gds.py

image: gds
	@$(REDO) image "$(GDS) flow/image.py" "$(IMAGE)" \
		env IMAGE_GDS=$(GDS) IMAGE_OUT=$(IMAGE) IMAGE_WIDTH=600 $(KLAYOUT_CMD) flow/image.py


# checks of release 1.0's layout
equivalence: route
	@$(REDO) equivalence "$(RESULTS_DIR)/8_route.v $(RTL_FILES) tools/equivalence.py" "" \
		$(EQUIV_CMD) $(RESULTS_DIR)/8_route.v $(FLOW_DIR)/equivalence

# the sign-off configuration of the layout in FLOW_DIR
CONFIG := $(DESIGN_NAME)
early: place
	signoff run signoff/$(CONFIG).toml --early $(RESULTS_DIR)/5_place.def --out build/signoff/$(CONFIG)_early

# the placed database, or the tree stage's where that stage makes the spare cells
PLACED_STAGE = $(if $(SPARE_CELLS),cts,place)
PLACED_DB = $(call ODB,$(if $(SPARE_CELLS),6_cts,5_place))
check-floorplan: $(PLACED_STAGE)
	CHECK_DB=$(PLACED_DB) $(if $(SPARE_CELLS),SPARE_CELLS=$(SPARE_CELLS)) $(PNR_CMD) scripts/check_floorplan.tcl

# the same items on the routed database, where repair has put buffers and inverters into the chains
check-routed: route
	CHECK_DB=$(RESULTS_DIR)/8_route.odb $(if $(SPARE_CELLS),SPARE_CELLS=$(SPARE_CELLS)) $(PNR_CMD) scripts/check_floorplan.tcl

# one database a session
check-withdrawn: route
	CHECK_FILES="$(NETLIST) $(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/5_place.def $(RESULTS_DIR)/8_route.def $(RESULTS_DIR)/8_route.v" \
		$(PNR_CMD) scripts/check_withdrawn.tcl
	CHECK_FILES=$(RESULTS_DIR)/8_route.odb $(PNR_CMD) scripts/check_withdrawn.tcl

check-flow: $(PLACED_STAGE)
	CHECK_DB=$(PLACED_DB) $(PNR_CMD) scripts/check_flow.tcl

ci-flow: check-flow check-floorplan check-withdrawn

# shift through every chain of the routed netlist
SCAN_SIM = SCAN_SIM_CMD="$(SCAN_SIM_CMD)" python3 scripts/scan_sim.py --top $(DESIGN_NAME) \
	--platform $(PLATFORM_DIR) --flavours "$(VT_LIST)" --models "$(MACROS:%=model/%.v)"
scan-sim: route
	$(SCAN_SIM) --chains $(REPORTS_DIR)/scan_chains.rpt --netlist $(RESULTS_DIR)/8_route.v --work $(FLOW_DIR)/scan_sim/routed

# no control output unknown after either reset, and the check fails on a valid without reset
fourstate:
	$(FOURSTATE_CMD)

clean-flow:
	rm -rf $(FLOW_DIR) build/eco

# release 1.2: the flow control change of eco/pfc_enable, applied as patches to a copy of the sources, synthesized
# there, and brought into release 1.0's routed database where it enters; the ECO's stages write their databases
# under the names of the flow's own stages, so that the route stage and the views run on them unchanged
ECO := pfc_enable
# the ECO's own sign-off configuration, with its locked limits
ECO_CONFIG := $(DESIGN_NAME)_pfc
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
# where the change enters by a term that the stage builds from base nets (flow/eco_patch.py)
ECO_ENTRIES := eco/$(ECO)/entries
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.v model/* tb/*.sv tb/*.sh tb/cells/* tests/cases/*))
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN_NAME).v
ECO_PATCH := $(ECO_RESULTS)/eco_patch
ECO_GDS := $(ECO_RESULTS)/$(DESIGN_NAME).gds
ECO_IMAGE := $(ECO_REPORTS)/$(DESIGN_NAME).png
ECO_ENV := env RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_DIR)/logs STAMP_DIR=$(ECO_DIR)/stamps
ECO_LIBS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

eco-src:
	@$(ECO_ENV) $(REDO) eco_src "$(ECO_SOURCES) $(ECO_PATCHES) flow/eco_src.sh" "$(ECO_SRC)/design.json" \
		sh flow/eco_src.sh $(ECO_SRC) $(ECO_PATCHES)

eco-synth: eco-src platform
	@mkdir -p $(ECO_DIR)/synth
	@files="$$(ls $(ECO_SRC)/rtl/*.v)"; $(ECO_ENV) SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$(ECO_NETLIST) RTL_FILES="$$files" \
		$(REDO) synth "$(PLATFORM_STAMP) $$files $(SDC_FILES) tools/synth.tcl tools/tools.mk" "$(ECO_NETLIST)" $(SYNTH_CMD)

eco-patch: eco-synth route
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@$(ECO_ENV) $(REDO) eco_patch "$(RESULTS_DIR)/8_route.v $(ECO_NETLIST) $(ECO_ENTRIES) flow/eco_patch.py" \
		"$(ECO_PATCH).tcl $(ECO_PATCH).json" env PYTHONHASHSEED=0 python3 flow/eco_patch.py --base $(RESULTS_DIR)/8_route.v \
		--new $(ECO_NETLIST) --liberty $(ECO_LIBS) --ignore-port 'scan_out*' --entries $(ECO_ENTRIES) \
		--out $(ECO_PATCH).json --tcl $(ECO_PATCH).tcl

# setup slack, in ps of the flow's estimate, that the ECO's threshold swaps aim for on the paths that the patch reaches
ECO_SETUP_MARGIN ?= 14
# loads beyond which a new cell takes the strongest drive of its kind
ECO_FANOUT ?= 8
# new registers and clock gates that one leaf of a clock tree may take
ECO_LEAF_SINKS ?= 2
eco: eco-patch
	@$(ECO_ENV) $(REDO) eco "$(call ODB,8_route) $(REPORTS_DIR)/scan_chains.rpt $(ECO_PATCH).tcl $(SDC_FILES) $(CLOCKED_TCL) flow/eco.tcl" \
		"$(ECO_RESULTS)/7_groute.odb $(ECO_RESULTS)/7_groute.def" \
		env ECO_BASE=$(call ODB,8_route) ECO_BASE_CHAINS=$(REPORTS_DIR)/scan_chains.rpt ECO_PATCH_TCL=$(ECO_PATCH).tcl \
		GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_FANOUT=$(ECO_FANOUT) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) $(PNR_CMD) flow/eco.tcl

# the ECO's [frozen] exceptions, committed in signoff/hrm_pfc.eco.toml, which must equal what this build changed
ECO_REGISTERS := u_config.u_pfc_enable.* u_pipe*.pfc_enable_*
eco-frozen: eco
	@python3 flow/eco_frozen.py $(ECO_REPORTS)/eco_changes.rpt $(ECO_DIR)/$(ECO_CONFIG).eco.toml $(ECO_REGISTERS)
	@cmp -s $(ECO_DIR)/$(ECO_CONFIG).eco.toml signoff/$(ECO_CONFIG).eco.toml \
		|| { echo "signoff/$(ECO_CONFIG).eco.toml differs from this build's, $(ECO_DIR)/$(ECO_CONFIG).eco.toml"; exit 1; }
	@echo "eco-frozen: signoff/$(ECO_CONFIG).eco.toml matches the build"

eco-route: eco
	@$(ECO_ENV) $(REDO) route "$(ECO_RESULTS)/7_groute.odb $(SDC_FILES) $(CLOCKED_TCL) flow/route.tcl" \
		"$(ECO_RESULTS)/8_route.odb $(ECO_RESULTS)/8_route.def $(ECO_RESULTS)/8_route.v" \
		env DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" ROUTE_CORES=$(ROUTE_CORES) $(PNR_CMD) flow/route.tcl

eco-gds: eco-route
	@$(ECO_ENV) $(REDO) gds "$(ECO_RESULTS)/8_route.def $(PLATFORM_STAMP) flow/gds.py" "$(ECO_GDS)" \
		env GDS_DEF=$(ECO_RESULTS)/8_route.def GDS_OUT=$(ECO_GDS) GDS_ALLOW_EMPTY="^($(subst $(eval) ,|,$(MACROS)))$$" \
		$(KLAYOUT_CMD) flow/gds.py

eco-image: eco-gds
	@$(ECO_ENV) $(REDO) image "$(ECO_GDS) flow/image.py" "$(ECO_IMAGE)" \
		env IMAGE_GDS=$(ECO_GDS) IMAGE_OUT=$(ECO_IMAGE) IMAGE_WIDTH=600 $(KLAYOUT_CMD) flow/image.py
	@$(ECO_ENV) $(REDO) patch_image "$(ECO_GDS) $(RESULTS_DIR)/8_route.def $(ECO_RESULTS)/8_route.def flow/image.py" \
		"$(ECO_REPORTS)/$(DESIGN_NAME)_patch.png" env IMAGE_GDS=$(ECO_GDS) IMAGE_BASE_DEF=$(RESULTS_DIR)/8_route.def \
		IMAGE_ECO_DEF=$(ECO_RESULTS)/8_route.def IMAGE_OUT=$(ECO_REPORTS)/$(DESIGN_NAME)_patch.png IMAGE_WIDTH=600 \
		$(KLAYOUT_CMD) flow/image.py

# the patched copy's bench, and its twelve runs on the patched RTL
eco-bench: eco-src
	sh $(ECO_SRC)/tb/run_bench.sh
	sh $(ECO_SRC)/tb/run_bench.sh --cases tests/cases/model_cases.txt
	@sh $(ECO_SRC)/tb/run_bench.sh --cases tests/cases/model_cases_bad.txt > $(ECO_DIR)/model_cases_bad.log 2>&1; \
		test $$? -ne 0 && grep -q 'MODEL CHECK FAIL line 31' $(ECO_DIR)/model_cases_bad.log \
		|| { echo "the patched model check did not fail on the wrong case at line 31"; exit 1; }
	@sh $(ECO_SRC)/tb/run_bench.sh --rtl-sed tests/cases/core_reset_unstretched.sed "+test=axi_reset,core_reset" \
		"+test=core_reset,axi_reset +failures=100" > $(ECO_DIR)/merged_bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL +test=axi_reset,core_reset .*test core_reset)$$' $(ECO_DIR)/merged_bad.log \
		&& grep -q '^FAIL +test=core_reset,axi_reset +failures=100 ' $(ECO_DIR)/merged_bad.log \
		&& grep -q '^PART 2 of 2: test=axi_reset' '$(ECO_SRC)/build/bench/test-core_reset,axi_reset_failures-100.log' \
		&& ! grep -q '^BENCH PASS' '$(ECO_SRC)/build/bench/test-core_reset,axi_reset_failures-100.log' \
		|| { echo "a merged run passed with its core reset part failing"; exit 1; }
	@echo "eco-bench: the model check failed on its wrong case, and merged runs on a failing part"

# the ECO's own checks, on its layout
eco-equivalence: eco-route
	@files="$$(ls $(ECO_SRC)/rtl/*.v)"; $(ECO_ENV) RTL_FILES="$$files" SYNTH_DIR=$(ECO_DIR)/synth \
		$(REDO) equivalence "$(ECO_RESULTS)/8_route.v $$files tools/equivalence.py" "" \
		$(EQUIV_CMD) $(ECO_RESULTS)/8_route.v $(ECO_DIR)/equivalence

eco-early: eco
	signoff run signoff/$(ECO_CONFIG).toml --early $(ECO_RESULTS)/7_groute.def --out build/signoff/$(ECO_CONFIG)_early

eco-check-floorplan: eco
	CHECK_DB=$(ECO_RESULTS)/7_groute.odb $(PNR_CMD) scripts/check_floorplan.tcl

eco-check-routed: eco-route
	CHECK_DB=$(ECO_RESULTS)/8_route.odb $(PNR_CMD) scripts/check_floorplan.tcl

eco-check-withdrawn: eco-route
	CHECK_FILES="$(ECO_NETLIST) $(ECO_RESULTS)/7_groute.def $(ECO_RESULTS)/8_route.def $(ECO_RESULTS)/8_route.v" \
		$(PNR_CMD) scripts/check_withdrawn.tcl
	CHECK_FILES=$(ECO_RESULTS)/8_route.odb $(PNR_CMD) scripts/check_withdrawn.tcl

eco-check-flow: eco
	REPORTS_DIR=$(ECO_REPORTS) CHECK_DB=$(ECO_RESULTS)/7_groute.odb $(PNR_CMD) scripts/check_flow.tcl

eco-scan-sim: eco-route
	$(SCAN_SIM) --chains $(ECO_REPORTS)/scan_chains.rpt --netlist $(ECO_RESULTS)/8_route.v --work $(ECO_DIR)/scan_sim/routed

eco-fourstate: eco-src
	$(FOURSTATE_CMD) --root $(ECO_SRC)

# for the run record, not checks: the ECO's wire by class against release 1.0's, its repair by the paths that it
# mends, and the patch on the slowest paths in the flow's own timing
eco-analysis: eco-route
	python3 scripts/net_lengths.py $(RESULTS_DIR)/8_route.def $(ECO_RESULTS)/8_route.def > $(ECO_REPORTS)/net_lengths.txt
	python3 scripts/repair_classes.py $(RESULTS_DIR)/8_route.def $(ECO_RESULTS)/8_route.def > $(ECO_REPORTS)/repair_classes.txt
	CHECK_DB=$(ECO_RESULTS)/8_route.odb CHECK_SPEF=$(ECO_RESULTS)/8_route.spef CHECK_OUT=$(ECO_REPORTS)/patch_paths.rpt \
		$(PNR_CMD) scripts/patch_paths.tcl

# hand-off views of the ECO'd block
# each mode and corner's timing model, the block's own timing of the arcs that the check compares with it, and each
# mode's constraints come from a session of their own
VIEWS_BUILD := $(ECO_DIR)
VIEWS_ROUTE := eco-route
VIEWS_DIR := $(VIEWS_BUILD)/views
VIEWS_WORK_DIR := $(VIEWS_BUILD)/views_work
VIEWS_TIMING_DIR := $(VIEWS_BUILD)/reports/views
MODELS := func_slow func_fast shift_slow shift_fast
VIEW_FILES := $(addprefix $(DESIGN_NAME),.lef .v .spef _pins.csv $(MODELS:%=_%.lib) _func.sdc _shift.sdc)
SHIFT_SDC_FILES := constraints/hrm_shift.sdc constraints/hrm_ports.sdc constraints/hrm_shift_scan.sdc
VIEWS_INPUTS := $(addprefix $(VIEWS_BUILD)/results/8_route,.odb .v .spef) $(FLOW_TCL) flow/views.tcl
VIEWS_PART = env RESULTS_DIR=$(VIEWS_BUILD)/results REPORTS_DIR=$(VIEWS_BUILD)/reports LOG_DIR=$(VIEWS_BUILD)/logs \
	STAMP_DIR=$(VIEWS_BUILD)/stamps $(REDO) views_$(1) "$(VIEWS_INPUTS) $(2)" "$(3)" \
	env VIEWS_PART=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK_DIR=$(VIEWS_WORK_DIR) VIEWS_TIMING_DIR=$(VIEWS_TIMING_DIR) \
	SDC_FILES="$(2)" $(PNR_CMD) flow/views.tcl
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)$(1)

views: $(VIEWS_ROUTE)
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
	$(if $(SPARE_CELLS),@$(call VIEWS_PART,spares,,$(call VIEW,_spares.csv)),@true)

check-views: views
	python3 scripts/check_views.py $(VIEWS_DIR) --top $(DESIGN_NAME) --timing $(VIEWS_TIMING_DIR)

# release 1.0's abstract and pin order, which the ECO'd block must keep
BASE_VIEWS_DIR := $(BASE_FLOW_DIR)/views
base-views: route
	@$(REDO) views_common "$(call ODB,8_route) $(RESULTS_DIR)/8_route.v $(RESULTS_DIR)/8_route.spef $(FLOW_TCL) flow/views.tcl" \
		"$(BASE_VIEWS_DIR)/$(DESIGN_NAME).lef $(BASE_VIEWS_DIR)/$(DESIGN_NAME)_pins.csv" \
		env VIEWS_PART=common VIEWS_DIR=$(BASE_VIEWS_DIR) VIEWS_WORK_DIR=$(FLOW_DIR)/views_work \
		VIEWS_TIMING_DIR=$(REPORTS_DIR)/views SDC_FILES= $(PNR_CMD) flow/views.tcl

check-abstract: views base-views
	sh scripts/check_abstract.sh $(BASE_VIEWS_DIR) $(VIEWS_DIR) $(DESIGN_NAME)

# Builds laid out afresh from release 1.3's sources, the tree with eco/pfc_enable's patches, and patches of their own
# on top. The flow's own stages run on each copy in a folder of its own, from synthesis to the GDS and the views, in
# release 1.0's outline and pin order, through one make of that folder for each goal, so that no two goals run the
# same stage at once. Each build's settings of the flow have their reasons in the record of its trial.
# $(1) prefix of the goals, $(2) sign-off configuration, $(3) folder, $(4) own patches, $(5) constraints of mode func,
# $(6) settings of the flow
define LAYOUT_BUILD
$(1)_SRC := $(3)/src
$(1)_MAKE = $$(MAKE) --no-print-directory FLOW_DIR=$(3) CONFIG=$(2) SDC_FILES="$(5)" \
	RTL_FILES="$$$$(echo $$($(1)_SRC)/rtl/*.v)" VIEWS_BUILD=$(3) VIEWS_ROUTE=route $(6)

$(1)-src:
	@env STAMP_DIR=$(3)/stamps LOG_DIR=$(3)/logs $$(REDO) $(1)_src \
		"$$(ECO_SOURCES) $$(ECO_PATCHES) $(4) flow/eco_src.sh" "$(3)/src/design.json" sh flow/eco_src.sh $(3)/src $$(ECO_PATCHES) $(4)

$(1)-place $(1)-cts $(1)-route $(1)-gds $(1)-views: $(1)-%: $(1)-src platform
	@$$($(1)_MAKE) $$*

# for the run records, not checks: setup slack by path class at placement and on the routed layout, the repair cells
# by class, release 1.0's and the build's, the register files' clock pins, and where the hold paths into D pins start
$(1)-analysis: $(1)-route route
	CHECK_DB=$(3)/results/5_place.odb CHECK_OUT=$(3)/reports/path_classes_place.rpt $$(call PATH_CLASSES,$(3),$(5))
	CHECK_DB=$(3)/results/8_route.odb CHECK_SPEF=$(3)/results/8_route.spef \
		CHECK_OUT=$(3)/reports/path_classes_route.rpt $$(call PATH_CLASSES,$(3),$(5))
	python3 scripts/repair_classes.py --layout $$(RESULTS_DIR)/8_route.def > $(3)/reports/repair_classes_base.txt
	python3 scripts/repair_classes.py --layout $(3)/results/8_route.def > $(3)/reports/repair_classes.txt
	CHECK_DB=$(3)/results/8_route.odb CHECK_SPEF=$(3)/results/8_route.spef CHECK_OUT=$(3)/reports/rf_clocks.rpt \
		env PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILES="$(5)" $$(PNR_CMD) scripts/rf_clocks.tcl
	CHECK_DB=$(3)/results/8_route.odb CHECK_SPEF=$(3)/results/8_route.spef CHECK_OUT=$(3)/reports/hold_starts.rpt \
		env PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILES="$(5)" $$(PNR_CMD) scripts/hold_starts.tcl

# continuous integration: synthesis and the flow to global placement (with spares, to the tree stage), with early
# sign-off and the floorplan check
$(1)-ci: $(1)-src platform
	@$$($(1)_MAKE) early check-floorplan check-flow

# the own checks on the build's routed layout
$(1)-checks: $(1)-src platform base-views
	@$$($(1)_MAKE) image scan-sim check-routed check-withdrawn equivalence check-views
	sh scripts/check_abstract.sh $$(BASE_VIEWS_DIR) $(3)/views $$(DESIGN_NAME)
endef
PATH_CLASSES = env PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1)/results REPORTS_DIR=$(1)/reports SDC_FILES="$(2)" \
	$(PNR_CMD) scripts/path_classes.tcl

# the fixes of the builds that are still delivered, the grade and the spare build, applied after their own patches:
# the counter read's wait bounded at 512 cycles
FIX_PATCHES := $(sort $(wildcard fixes/counter_wait/*.patch))

# release 1.4: the 950 MHz grade, with the grade's clocks (grades/950/design.patch)
GRADE_CONFIG := $(DESIGN_NAME)_950
GRADE_DIR := build/grade_950
$(eval $(call LAYOUT_BUILD,grade,$(GRADE_CONFIG),$(GRADE_DIR),grades/950/design.patch $(FIX_PATCHES),\
	constraints/hrm_950_func.sdc constraints/hrm_ports.sdc,SCAN_ORDER=leaf RF_CLOCK_LEVELS=2))

# release 1.5: the 850 MHz block with its register file clocks gated per bank (grades/lp: the register file wrapper,
# and the copy's paths)
LP_CONFIG := $(DESIGN_NAME)_lp
LP_DIR := build/lp
LP_SETTINGS := SCAN_ORDER=leaf RF_CLOCK_LEVELS=2 RF_CLOCK_GATES=ICGx8DC CTS_ARGS="$(LP_CTS_ARGS)"
$(eval $(call LAYOUT_BUILD,lp,$(LP_CONFIG),$(LP_DIR),grades/lp/design.patch grades/lp/rtl.patch,$(SDC_FILES),$(LP_SETTINGS)))

# release 1.6: release 1.5's sources in a copy of their own (grades/spare: its paths), with the fixes, laid out again
# with groups of spare cells for metal-only fixes
SPARE_CONFIG := $(DESIGN_NAME)_spare
SPARE_DIR := build/spare
SPARE_SETTINGS := $(LP_SETTINGS) SPARE_CELLS=1
$(eval $(call LAYOUT_BUILD,spare,$(SPARE_CONFIG),$(SPARE_DIR),grades/lp/design.patch grades/lp/rtl.patch \
	grades/spare/design.patch $(FIX_PATCHES),$(SDC_FILES),$(SPARE_SETTINGS)))

# the spare cells marked over the spare build's routed layout, for the run records
SPARE_PICTURE := $(SPARE_DIR)/reports/$(DESIGN_NAME)_spares.png
spare-picture: spare-gds
	env IMAGE_GDS=$(SPARE_DIR)/results/$(DESIGN_NAME).gds IMAGE_DEF=$(SPARE_DIR)/results/8_route.def IMAGE_MARK='^spare_' \
		IMAGE_OUT=$(SPARE_PICTURE) IMAGE_WIDTH=600 $(KLAYOUT_CMD) flow/image.py

# no control output unknown after either reset, on the gated wrapper's RTL
lp-fourstate: lp-src
	$(FOURSTATE_CMD) --root $(LP_DIR)/src

# the gated register file wrapper against the ungated register file, in simulation, and on a read gate that opens on
# the other bank's reads
lp-wrapper: lp-src
	$(WRAPPER_CHECK_CMD) --root $(LP_DIR)/src
	@$(WRAPPER_CHECK_CMD) --root $(LP_DIR)/src --wrapper-sed tests/cases/wrapper_gate_other_enable.sed \
		> $(LP_DIR)/wrapper_bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^WRAPPER CHECK FAIL: [1-9][0-9]* mismatches, [1-9][0-9]* of them in pair drive' \
		$(LP_DIR)/wrapper_bad.log || { echo "the wrapper check did not fail on a read gate that opens on the other bank's reads"; exit 1; }
	@echo "lp-wrapper: the check failed on its bad input"

# the gated register file wrapper proved to act as the ungated one, scan_en free, and the proof failing on a read gate
# that opens on the complement of the read enable
.PHONY: lp-wrapper-proof
LP_WRAPPER_PROOF = $(WRAPPER_PROOF_CMD) --gold $(ECO_SRC) --gate $(LP_DIR)/src --platform $(PLATFORM_DIR)
lp-wrapper-proof: lp-src eco-src platform
	$(LP_WRAPPER_PROOF) --work $(LP_DIR)/wrapper_proof
	@$(LP_WRAPPER_PROOF) --gate-sed tests/cases/wrapper_gate_other_enable.sed --work $(LP_DIR)/wrapper_proof_bad \
		> $(LP_DIR)/wrapper_proof_bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^WRAPPER PROOF FAIL: gated netlist against the ungated wrapper: exit 1,' \
		$(LP_DIR)/wrapper_proof_bad.log || { echo "the wrapper proof did not fail on a read gate that opens on the complement of its enable"; exit 1; }
	@echo "lp-wrapper-proof: the proof failed on its bad input"

# release 1.5's RTL equal to release 1.3's outside the register file wrapper, a black box whose scan_en pin release
# 1.3's copy takes from the block's scan_en, held low
LP_RTL_EQUIV = $(RTL_EQUIV_CMD) --gold $(ECO_SRC) --gate $(LP_DIR)/src --box hrm_sram --box-pin scan_en=scan_en \
	--constant scan_en=0
lp-rtl-equivalence: lp-src eco-src
	$(LP_RTL_EQUIV) --work $(LP_DIR)/rtl_equivalence

# the tree stage must stop on a register file clock pin that its own gate does not drive, and the RTL equivalence
# must fail where bank 0 is read with bank 1's enable
LP_BAD_DIR := $(LP_DIR)/bad_inputs
lp-test-checks: lp-place eco-src
	@rm -rf $(LP_BAD_DIR)/cts && mkdir -p $(LP_BAD_DIR)/cts/results $(LP_BAD_DIR)/cts/reports
	@cp $(LP_DIR)/reports/scan_chains.rpt $(LP_BAD_DIR)/cts/reports/
	@CHECK_DB=$(LP_DIR)/results/5_place.odb CHECK_OUT=$(LP_BAD_DIR)/cts/results/5_place.odb \
		$(PNR_CMD) tests/cases/rf_clock_pin_ungated.tcl > $(LP_BAD_DIR)/cts/case.log 2>&1
	@env RESULTS_DIR=$(LP_BAD_DIR)/cts/results REPORTS_DIR=$(LP_BAD_DIR)/cts/reports HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
		$(LP_SETTINGS) SDC_FILES="$(SDC_FILES)" $(PNR_CMD) flow/cts.tcl > $(LP_BAD_DIR)/cts/cts.log 2>&1; \
		test $$? -ne 0 && grep -q 'cts: FAIL u_pipe0.u_bank0.u_ram/rclk is not driven by a clock gate of its own' \
		$(LP_BAD_DIR)/cts/cts.log || { echo "the tree stage did not stop on a register file clock pin without its gate"; exit 1; }
	@$(LP_RTL_EQUIV) --gate-sed tests/cases/pipe_bank0_other_read.sed --work $(LP_BAD_DIR)/rtl_equivalence \
		> $(LP_BAD_DIR)/rtl_equivalence.log 2>&1; \
		test $$? -ne 0 && grep -q '^RTL EQUIVALENCE FAIL: [1-9][0-9]* of [0-9]* points unproven' $(LP_BAD_DIR)/rtl_equivalence.log \
		|| { echo "the RTL equivalence did not fail on bank 0 read with bank 1's enable"; exit 1; }
	@echo "lp-test-checks: each check failed on its bad input"

# the fixed sources: no control output unknown after either reset in the grade's and the spare build's copies, and the
# spare build's copy equal to the grade's outside the register file wrapper, which is the low-power build's file
grade-fourstate: grade-src
	$(FOURSTATE_CMD) --root $(GRADE_DIR)/src

spare-fourstate: spare-src
	$(FOURSTATE_CMD) --root $(SPARE_DIR)/src

.PHONY: grade-fourstate spare-fourstate spare-rtl-equivalence spare-test-bench
spare-rtl-equivalence: spare-src grade-src lp-src
	@cmp $(LP_DIR)/src/rtl/hrm_sram.v $(SPARE_DIR)/src/rtl/hrm_sram.v \
		|| { echo "the spare build's register file wrapper differs from the low-power build's"; exit 1; }
	$(RTL_EQUIV_CMD) --gold $(GRADE_DIR)/src --gate $(SPARE_DIR)/src --box hrm_sram --box-pin scan_en=scan_en \
		--constant scan_en=0 --work $(SPARE_DIR)/rtl_equivalence

# the bench must fail on the spare build's copy without the counter read's wait bound, in the merged run that holds
# the bound's test
spare-test-bench: spare-src
	@sh $(SPARE_DIR)/src/tb/run_bench.sh --rtl-sed tests/cases/counter_wait_unbounded.sed "+test=axi,counter_wait" \
		> $(SPARE_DIR)/counter_wait_bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL +test=axi,counter_wait' $(SPARE_DIR)/counter_wait_bad.log \
		&& grep -q 'BENCH FAIL counter read 2048 not answered at edge a+514' \
		'$(SPARE_DIR)/src/build/bench/test-axi,counter_wait.log' \
		|| { echo "the bench did not fail on a counter read that is never refused"; exit 1; }
	@echo "spare-test-bench: the bench failed on a counter read without its bound"

# the floorplan check must fail on a spare input moved off its tie onto a signal net, and on a group of spares moved
# 12 um away from its point
SPARE_BAD_DIR := $(SPARE_DIR)/bad_inputs
SPARE_CASE = CHECK_DB=$(SPARE_DIR)/results/6_cts.odb CHECK_OUT=$(SPARE_BAD_DIR)/$(1).odb \
		$(PNR_CMD) tests/cases/$(1).tcl > $(SPARE_BAD_DIR)/$(1)_case.log 2>&1 && \
	CHECK_DB=$(SPARE_BAD_DIR)/$(1).odb NETLIST=$(SPARE_DIR)/synth/$(DESIGN_NAME).v SPARE_CELLS=1 \
		$(PNR_CMD) scripts/check_floorplan.tcl > $(SPARE_BAD_DIR)/$(1).log 2>&1; \
	test $$? -ne 0 && grep -q $(2) $(SPARE_BAD_DIR)/$(1).log || { echo "check_floorplan did not fail on $(3)"; exit 1; }
spare-test-checks: spare-cts
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@$(call SPARE_CASE,spare_input_on_signal,'^FAIL spare_ties  *1 spare inputs or tie nets off their group.s tie {spare_00_nand2_0/A on ',a spare input on a signal net)
	@$(call SPARE_CASE,spare_group_moved,'^FAIL spare_distance  *worst 2[0-9.]* um',a group of spares moved away from its point)
	@echo "spare-test-checks: the check failed on each bad input"

# the views check must fail on a spare list that lacks one spare of the netlist
spare-test-views: spare-views
	@rm -rf $(SPARE_BAD_DIR)/views && mkdir -p $(SPARE_BAD_DIR)/views
	@for view in $(filter-out $(DESIGN_NAME)_spares.csv,$(VIEW_FILES)); do \
		ln -s $(abspath $(SPARE_DIR))/views/$$view $(SPARE_BAD_DIR)/views/$$view; done
	@sed -f tests/cases/spare_list_row_dropped.sed $(SPARE_DIR)/views/$(DESIGN_NAME)_spares.csv \
		> $(SPARE_BAD_DIR)/views/$(DESIGN_NAME)_spares.csv
	@python3 scripts/check_views.py $(SPARE_BAD_DIR)/views --top $(DESIGN_NAME) --timing $(SPARE_DIR)/reports/views \
		> $(SPARE_BAD_DIR)/check_views.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL spares: $(DESIGN_NAME).v has 1 spare cell(s) that $(DESIGN_NAME)_spares.csv lacks: spare_07_xor2_0' \
		$(SPARE_BAD_DIR)/check_views.log || { echo "check_views did not fail on a spare list without spare_07_xor2_0"; exit 1; }
	@echo "spare-test-views: the check failed on its bad input"

# every own check must fail on its bad input from tests/cases
BAD_DIR := $(FLOW_DIR)/bad_inputs
test-checks: route eco-route views base-views
	@mkdir -p $(BAD_DIR)
	@sed -f tests/cases/floorplan_bank0_unmirrored.sed $(RESULTS_DIR)/5_place.def > $(BAD_DIR)/bank0_unmirrored.def
	@CHECK_DB=$(BAD_DIR)/bank0_unmirrored.def $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_floorplan.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL pipe0 orientation' $(BAD_DIR)/check_floorplan.log \
		|| { echo "check_floorplan did not fail on bank 0 unmirrored"; exit 1; }
	@sed -f tests/cases/floorplan_die_widened.sed $(RESULTS_DIR)/5_place.def > $(BAD_DIR)/die_widened.def
	@CHECK_DB=$(BAD_DIR)/die_widened.def $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_outline.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL outline' $(BAD_DIR)/check_outline.log \
		|| { echo "check_floorplan did not fail on a die wider than the frozen outline"; exit 1; }
	@sed -f tests/cases/floorplan_netlist_grown.sed $(NETLIST) > $(BAD_DIR)/netlist_grown.v
	@NETLIST=$(BAD_DIR)/netlist_grown.v CHECK_DB=$(RESULTS_DIR)/5_place.odb $(PNR_CMD) scripts/check_floorplan.tcl > $(BAD_DIR)/check_utilization.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL utilization' $(BAD_DIR)/check_utilization.log \
		|| { echo "check_floorplan did not fail on a netlist grown by two register files"; exit 1; }
	@CHECK_FILES=tests/cases/withdrawn_register_file.v $(PNR_CMD) scripts/check_withdrawn.tcl > $(BAD_DIR)/check_withdrawn.log 2>&1; \
		test $$? -ne 0 && grep -q 'fakeregfile_128x64 is used' $(BAD_DIR)/check_withdrawn.log \
		|| { echo "check_withdrawn did not fail on the withdrawn register file"; exit 1; }
	@SDC_FILES="$(SDC_FILES) tests/cases/unmatched_port.sdc" REPORTS_DIR=$(BAD_DIR) CHECK_DB=$(RESULTS_DIR)/5_place.odb \
		$(PNR_CMD) scripts/check_flow.tcl > $(BAD_DIR)/check_flow.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL constraints' $(BAD_DIR)/check_flow.log \
		|| { echo "check_flow did not fail on a constraint that matches nothing"; exit 1; }
	@sed -f tests/cases/eco_new_netlist_changed.sed $(ECO_NETLIST) > $(BAD_DIR)/eco_new_netlist_changed.v
	@python3 flow/eco_patch.py --base $(RESULTS_DIR)/8_route.v --new $(BAD_DIR)/eco_new_netlist_changed.v --liberty $(ECO_LIBS) \
		--ignore-port 'scan_out*' --verify $(ECO_PATCH).json > $(BAD_DIR)/eco_verify.log 2>&1; \
		test $$? -ne 0 && grep -q '^eco_patch: FAIL verify' $(BAD_DIR)/eco_verify.log \
		|| { echo "the patch check did not fail on a new netlist with one gate changed"; exit 1; }
	@mkdir -p $(BAD_DIR)/patches && sed -f tests/cases/eco_patch_stale.sed eco/$(ECO)/rtl.patch > $(BAD_DIR)/patches/rtl.patch
	@sh flow/eco_src.sh $(BAD_DIR)/eco_src $(BAD_DIR)/patches/rtl.patch > $(BAD_DIR)/eco_src.log 2>&1; \
		test $$? -ne 0 && grep -q '^eco_src: FAIL' $(BAD_DIR)/eco_src.log \
		|| { echo "the patched copy was made from a patch that does not apply exactly"; exit 1; }
	@sed -f tests/cases/scan_chain_broken.sed $(ECO_RESULTS)/8_route.v > $(BAD_DIR)/scan_chain_broken.v
	@$(SCAN_SIM) --chains $(ECO_REPORTS)/scan_chains.rpt --netlist $(BAD_DIR)/scan_chain_broken.v --work $(BAD_DIR)/scan_sim > $(BAD_DIR)/scan_sim.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL chain' $(BAD_DIR)/scan_sim.log \
		|| { echo "scan_sim did not fail on a broken chain"; exit 1; }
	@rm -rf $(BAD_DIR)/views && mkdir -p $(BAD_DIR)/views
	@for view in $(filter-out $(DESIGN_NAME).lef,$(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(BAD_DIR)/views/$$view; done
	@sed -f tests/cases/views_lef_pin_dropped.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(BAD_DIR)/views/$(DESIGN_NAME).lef
	@python3 scripts/check_views.py $(BAD_DIR)/views --top $(DESIGN_NAME) --timing $(VIEWS_TIMING_DIR) > $(BAD_DIR)/check_views.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL pins: $(DESIGN_NAME).lef lacks' $(BAD_DIR)/check_views.log \
		|| { echo "check_views did not fail on an abstract without adm0_valid"; exit 1; }
	@sh scripts/check_abstract.sh $(BASE_VIEWS_DIR) $(BAD_DIR)/views $(DESIGN_NAME) > $(BAD_DIR)/check_abstract.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL $(DESIGN_NAME).lef' $(BAD_DIR)/check_abstract.log \
		|| { echo "check_abstract did not fail on an abstract without adm0_valid"; exit 1; }
	@rm -rf $(BAD_DIR)/models && mkdir -p $(BAD_DIR)/models
	@for view in $(filter-out $(DESIGN_NAME)_func_slow.lib,$(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(BAD_DIR)/models/$$view; done
	@sed -f tests/cases/views_model_arc_optimistic.sed $(VIEWS_DIR)/$(DESIGN_NAME)_func_slow.lib > $(BAD_DIR)/models/$(DESIGN_NAME)_func_slow.lib
	@python3 scripts/check_views.py $(BAD_DIR)/models --top $(DESIGN_NAME) --timing $(VIEWS_TIMING_DIR) > $(BAD_DIR)/check_models.log 2>&1; \
		test $$? -ne 0 && grep -q '^FAIL timing: $(DESIGN_NAME)_func_slow.lib adm0_admit rise from clk, late delay' $(BAD_DIR)/check_models.log \
		|| { echo "check_views did not fail on a clock-to-output arc below the block's own timing"; exit 1; }
	@echo "test-checks: each check failed on its bad input"

test-fourstate:
	@mkdir -p $(FLOW_DIR)
	@$(FOURSTATE_CMD) --rtl-sed tests/cases/fourstate_valid_no_reset.sed > $(FLOW_DIR)/fourstate_bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^FOURSTATE FAIL' $(FLOW_DIR)/fourstate_bad.log \
		|| { echo "fourstate did not fail on a valid without reset"; exit 1; }
	@echo "test-fourstate: the check failed on its bad input"

# the twelve bench runs on the RTL, and the reference model against the hand-computed cases, which must also fail
# on a wrong copy of them
bench:
	sh tb/run_bench.sh
	sh tb/run_bench.sh --cases tests/cases/model_cases.txt
	@mkdir -p build/bench
	@sh tb/run_bench.sh --cases tests/cases/model_cases_bad.txt > build/bench/model_cases_bad.log 2>&1; \
		test $$? -ne 0 && grep -q 'MODEL CHECK FAIL line 31' build/bench/model_cases_bad.log \
		|| { echo "the model check did not fail on the wrong case at line 31"; exit 1; }
	@echo "bench: the model check failed on its wrong case"

# sign-off of the sources alone: lock, design, bench on the RTL, coverage and mutants, for release 1.0, the ECO, and
# the two delivered builds, whose sources carry the fixes
FUNCTION = signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	--out build/signoff/$(1)_function
.PHONY: function-spare function-grade
function: eco-src
	$(call FUNCTION,$(DESIGN_NAME))
	$(call FUNCTION,$(ECO_CONFIG))

function-spare: spare-src
	$(call FUNCTION,$(SPARE_CONFIG))

function-grade: grade-src
	$(call FUNCTION,$(GRADE_CONFIG))

# the spare build's CI goal, then its bad inputs, which must not run the flow in build/spare at the same time
.PHONY: spare-ci-checks
spare-ci-checks: spare-ci
	@$(MAKE) --no-print-directory spare-test-checks

# continuous integration, the README's test command: the sources' checks and the layout's side by side
ci:
	$(MAKE) -j 3 ci-sources ci-layout
	@echo "ci: passed"

ci-sources: bench eco-bench function function-spare function-grade fourstate eco-fourstate test-fourstate lp-fourstate \
	lp-wrapper grade-fourstate spare-fourstate spare-rtl-equivalence spare-test-bench

ci-layout: grade-ci lp-ci spare-ci-checks lp-wrapper-proof ci-flow equivalence early eco-frozen eco-equivalence eco-early eco-check-flow eco-check-floorplan check-views \
	check-abstract eco-scan-sim eco-check-routed test-checks

# the whole sign-off of the five configurations from a clean checkout, with the project's own checks
# SIGNOFF_ARGS=--record writes runs/signoff.csv after a change that moves the figures
# The runs go two at a time, each with its own folder and log, since most of a run is the DRC deck on one thread and
# each takes up to about 11 GB; four at once beside other work ran out of memory (run 18). A recording run goes alone,
# since each run rewrites runs/signoff.csv. Each log is printed when all have ended, and one that fails fails make.
CONFIGS := $(DESIGN_NAME) $(ECO_CONFIG) $(GRADE_CONFIG) $(LP_CONFIG) $(SPARE_CONFIG)
SIGNOFF_ARGS ?=
SIGNOFF_PARALLEL ?= 2
SIGNOFF_CORES ?= 6
OWN_CHECKS := eco-frozen image scan-sim fourstate check-routed check-withdrawn equivalence \
	eco-image eco-scan-sim eco-fourstate eco-check-routed eco-check-withdrawn eco-equivalence check-views check-abstract \
	grade-checks grade-fourstate lp-checks lp-fourstate lp-wrapper lp-wrapper-proof lp-rtl-equivalence lp-test-checks \
	spare-checks spare-fourstate spare-rtl-equivalence spare-test-bench spare-test-checks spare-test-views
# $(1) suffix of each run's folder and log, $(2) the runs' arguments, $(3) how many at a time
RUN_CONFIGS = mkdir -p build/signoff; rm -f $(CONFIGS:%=build/signoff/%$(1).exit); \
	printf '%s\n' $(CONFIGS) | xargs -P $(3) -I CONFIG sh -c \
	'signoff run signoff/CONFIG.toml $(2) -j $(SIGNOFF_CORES) --out build/signoff/CONFIG$(1) \
	> build/signoff/CONFIG$(1).log 2>&1; echo $$? > build/signoff/CONFIG$(1).exit'; \
	status=0; for config in $(CONFIGS); do \
		echo "signoff run signoff/$$config.toml $(2) -j $(SIGNOFF_CORES) --out build/signoff/$${config}$(1)"; \
		cat build/signoff/$${config}$(1).log; \
		test "$$(cat build/signoff/$${config}$(1).exit 2>/dev/null)" = 0 || status=1; \
	done; test $$status = 0
signoff: $(OWN_CHECKS) eco-analysis grade-analysis lp-analysis spare-analysis spare-picture
	@$(call RUN_CONFIGS,,$(SIGNOFF_ARGS),$(if $(findstring --record,$(SIGNOFF_ARGS)),1,$(SIGNOFF_PARALLEL)))
	python3 scripts/power_classes.py build/signoff/$(ECO_CONFIG) build/signoff/$(LP_CONFIG) build/signoff/$(SPARE_CONFIG) \
		> build/signoff/power_classes.txt

# the release bars of the five configurations, each on its own folder; they write nothing to the record
release: $(OWN_CHECKS)
	@$(call RUN_CONFIGS,_release,--release,$(SIGNOFF_PARALLEL))
