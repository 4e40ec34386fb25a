# Sarawak-TAM build: synthesis, layout and its reports

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_DIR := $(ROOT)/tools
BUILD ?= $(ROOT)/build
DESIGN_JSON ?= $(ROOT)/design.json
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_CONFIG := $(ROOT)/flow/config.mk
FUNC_SDC := $(ROOT)/constraints/sarawak_tam_func.sdc
SHIFT_SDC := $(ROOT)/constraints/sarawak_tam_shift.sdc
FLOW_DIR := $(BUILD)/flow
SYNTH_DIR := $(FLOW_DIR)/synth
RESULTS := $(FLOW_DIR)/results/asap7/sarawak_tam/base
REPORTS := $(FLOW_DIR)/reports/asap7/sarawak_tam/base
NETLIST := $(SYNTH_DIR)/sarawak_tam.v

# The ORFS flow, run from this project's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(FLOW_CORES) SYNTH_NETLIST_FILES=$(NETLIST) $(FLOW_TOOL_ARGS)

# RTL from the design description, paths from the project's root
json_list = $(shell $(PYTHON) -c 'import json, os; d = json.load(open("$(DESIGN_JSON)")); \
	print(" ".join(os.path.join("$(ROOT)", f) for f in (d.get("$(1)") or [])))')
RTL_FILES = $(call json_list,files)
RTL_INCLUDES = $(call json_list,inc)

# A stage is redone only when the content of its inputs or its settings
# change. Its input hash is kept beside its result.
# $(1) stage, $(2) result, $(3) input files, $(4) settings
define stage
	@mkdir -p $(dir $(2))
	@hash=$$( { sha256sum $(3) | cut -d' ' -f1; echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	stamp=$(dir $(2))$(1).inputs.sha256; \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(2)"; \
	else \
		rm -f $$stamp && $(MAKE) --no-print-directory do-$(1) && echo $$hash > $$stamp; \
	fi
endef

# Each stage hashes the settings, the constraints and its own scripts, so a
# change to a later stage's script keeps the earlier databases.
FLOW_SCRIPTS := $(ROOT)/flow/scripts
FLOW_INPUTS = $(FLOW_CONFIG) $(FUNC_SDC) $(SHIFT_SDC) $(TOOLS_DIR)/tools.mk
FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl post_floorplan.tcl pins.tcl scan_swap.tcl \
	macros.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,global_place.tcl post_global_place.tcl scan_stitch.tcl \
	report_place.tcl)
CTS_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,clock_tree.tcl cts.tcl ingress_clock.tcl scan_order.tcl modes.tcl \
	undriven_sdc.tcl spares.tcl spare_keep_outs.tcl)
ROUTE_SCRIPTS = $(TOOLS_DIR)/finish_route.tcl $(FLOW_SCRIPTS)/global_route.tcl
FINAL_SCRIPTS = $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/merge_gds.py
FLOW_SETTINGS = $(FLOW_HOME) $(FLOW_CORES) $(FLOW_TOOL_ARGS)

.PHONY: synth floorplan place cts route final eco clean check-floorplan pictures
.PHONY: clock-report vt-report
.PHONY: do-synth do-floorplan do-place do-cts do-route do-final do-eco

# Synthesis, with the libraries, cell bars and wire values of the flow's
# settings
SYNTH_FLOW_VARS = SLOW_LIB_FILES DONT_USE_CELLS TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL
SYNTH_SETTINGS := $(SYNTH_DIR)/flow_settings.sh

synth:
	@mkdir -p $(SYNTH_DIR)
	@$(ORFS) $(addprefix print-,$(SYNTH_FLOW_VARS)) | sed -n "s/^\([A-Z_]*\): \(.*\)$$/export \1='\2'/p" \
		> $(SYNTH_SETTINGS)
	$(call stage,synth,$(NETLIST),$(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SYNTH_SETTINGS),$(SYNTH_THREADS) $(SYNTH_EFFORT) $(RTL_INCLUDES))

do-synth:
	source $(SYNTH_SETTINGS) && \
	DESIGN_NAME=sarawak_tam SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE_DIRS="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan: die, pins, macros, taps and power grid
floorplan: synth
	$(call stage,floorplan,$(RESULTS)/2_floorplan.odb,$(NETLIST) $(FLOW_INPUTS) $(FLOORPLAN_SCRIPTS),$(FLOW_SETTINGS))

do-floorplan:
	$(ORFS) clean_floorplan clean_place
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(ORFS) 2_floorplan.odb.def

# Placement, then the floorplan's own check and the timing report
place: floorplan
	$(call stage,place,$(RESULTS)/3_place.odb,$(RESULTS)/floorplan.inputs.sha256 $(FLOW_INPUTS) $(PLACE_SCRIPTS),$(FLOW_SETTINGS))
	$(MAKE) --no-print-directory check-floorplan

do-place:
	$(ORFS) clean_place
	$(ORFS) do-place
	$(ORFS) 3_3_place_gp.odb.def 3_place.odb.def
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DEF=$(or $(CHECK_DEF),$(RESULTS)/3_place.odb.def)

# Pictures of the floorplan with its grid and of the placed cells
pictures:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=pictures $(PICTURE_TOOL_ARGS) \
		PICTURE_DEF=$(RESULTS)/3_place.odb.def PICTURE_SUPPLY=false PICTURE_PNG=$(REPORTS)/3_place.png
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=pictures $(PICTURE_TOOL_ARGS) \
		PICTURE_DEF=$(RESULTS)/2_floorplan.odb.def PICTURE_SUPPLY=true PICTURE_PNG=$(REPORTS)/2_floorplan.png

# Clock trees, then setup and hold repair at both corners
cts: place
	$(call stage,cts,$(RESULTS)/4_cts.odb,$(RESULTS)/place.inputs.sha256 $(FLOW_INPUTS) $(CTS_SCRIPTS),$(FLOW_SETTINGS))

do-cts:
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(ORFS) 4_cts.odb.def

# Global route, which stops on overflow, then detailed route and filler
# cells. The global route's database and DEF are kept for its congestion
# map.
route: cts
	$(call stage,route,$(RESULTS)/5_route.odb,$(RESULTS)/cts.inputs.sha256 $(FLOW_INPUTS) $(ROUTE_SCRIPTS),$(FLOW_SETTINGS))

do-route:
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(ORFS) 5_1_grt.odb.def
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) 5_route.odb.def

# Global route alone, to judge a layout before its detailed route
.PHONY: global-route
global-route: cts
	$(ORFS) do-5_1_grt
	$(ORFS) 5_1_grt.odb.def

# Merged GDS of a flow variant, from its final DEF and the cells' layouts.
# The flow's own merge step writes the time of writing into the library and
# every structure, so two builds of one layout gave two files. The project's
# script writes the same GDS with those stamps at zero.
GDS_SETTINGS_VARS := GDS_FILES GDS_ALLOW_EMPTY GDS_LAYER_MAP KLAYOUT_CMD DESIGN_NAME
# $(1) flow variant
define merge_gds
	$(ORFS) FLOW_VARIANT=$(1) do-klayout_tech do-klayout
	$(ORFS) FLOW_VARIANT=$(1) $(addprefix print-,$(GDS_SETTINGS_VARS)) \
		| sed -n "s/^\([A-Z_]*\): \(.*\)$$/export \1='\2'/p" > $(FLOW_DIR)/objects/asap7/sarawak_tam/$(1)/gds_settings.sh
	source $(FLOW_DIR)/objects/asap7/sarawak_tam/$(1)/gds_settings.sh && \
	$$KLAYOUT_CMD -zz -rd design_name=$$DESIGN_NAME -rd in_def=$(FLOW_DIR)/results/asap7/sarawak_tam/$(1)/6_final.def \
		-rd in_files="$$GDS_FILES" -rd layer_map="$$GDS_LAYER_MAP" \
		-rd tech_file=$(FLOW_DIR)/objects/asap7/sarawak_tam/$(1)/klayout.lyt \
		-rd out_file=$(FLOW_DIR)/results/asap7/sarawak_tam/$(1)/6_final.gds \
		-r $(FLOW_SCRIPTS)/merge_gds.py 2>&1 | tee $(FLOW_DIR)/logs/asap7/sarawak_tam/$(1)/6_1_merge.log
endef

# Final database, DEF and netlist for sign-off, the merged GDS and a picture
final: route
	$(call stage,final,$(RESULTS)/6_final.gds,$(RESULTS)/route.inputs.sha256 $(FLOW_INPUTS) $(FINAL_SCRIPTS),$(FLOW_SETTINGS))
	$(MAKE) --no-print-directory picture-final

do-final:
	$(ORFS) clean_finish
	$(ORFS) do-final
	$(call merge_gds,base)

# A small picture of the routed design, for the README
.PHONY: picture-final
picture-final:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=pictures $(PICTURE_TOOL_ARGS) \
		PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_SUPPLY=false PICTURE_RESOLUTION=0.4 \
		PICTURE_PNG=$(REPORTS)/6_final.png

# Timing repair on the routed design, from extracted wires, as the flow
# variant eco with its own final report, DEF, netlist and GDS
ECO_RESULTS := $(FLOW_DIR)/results/asap7/sarawak_tam/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

eco: final
	$(call stage,eco,$(ECO_RESULTS)/6_final.gds,$(RESULTS)/final.inputs.sha256 $(ROOT)/flow/scripts/eco.tcl \
		$(addprefix $(FLOW_SCRIPTS)/,modes.tcl undriven_sdc.tcl merge_gds.py),$(FLOW_SETTINGS))
	$(PYTHON) $(ROOT)/flow/scripts/power_sources.py $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/power_sources.toml
	@cmp -s $(FLOW_DIR)/power_sources.toml $(ROOT)/signoff/power_sources.toml || \
		echo "note: signoff/power_sources.toml differs from the routed layout's; copy $(FLOW_DIR)/power_sources.toml over it"

do-eco:
	rm -rf $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_RESULTS_DIR=$(ECO_RESULTS)
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(call merge_gds,eco)

# Metal-only ECO on the released layout: lane error flags
# The released RTL, model and bench stay as they are. The ECO's change to
# them is a set of patches in eco/, applied to a copy with its own design
# description, which its sign-off configuration and its synthesis read.
ECO_PATCHES := $(ROOT)/eco/rtl.patch $(ROOT)/eco/bench.patch
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
.PHONY: eco-source eco-synth

eco-source:
	$(PYTHON) $(ROOT)/eco/make_source.py --root $(ROOT) --out $(ECO_SOURCE) $(ECO_PATCHES)

# Synthesis of the patched RTL, with the released design's settings, for
# the equivalence proofs of the ECO's netlist
eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
		NETLIST=$(ECO_SYNTH_DIR)/sarawak_tam.v

# The ECO itself: the flags' logic wired from spares on release 1.5's final
# database, as the flow variant flags with its own final report, DEF,
# netlist and GDS
LANE_FLAGS_VARIANT := flags
LANE_FLAGS_RESULTS := $(FLOW_DIR)/results/asap7/sarawak_tam/$(LANE_FLAGS_VARIANT)
LANE_FLAGS_ORFS = $(ORFS) FLOW_VARIANT=$(LANE_FLAGS_VARIANT)
# Hold margin of the new paths: the lead of the flow's hold estimate over
# sign-off's, 6.6 ps at FF on run R's layout (make hold-margin)
LANE_FLAGS_HOLD_MARGIN := 6.6
LANE_FLAGS_SCRIPTS := $(ROOT)/eco/lane_flags.tcl $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/undriven_sdc.tcl \
	$(FLOW_SCRIPTS)/merge_gds.py
.PHONY: lane-flags do-lane-flags

lane-flags: eco
	$(call stage,lane-flags,$(LANE_FLAGS_RESULTS)/6_final.gds,$(ECO_RESULTS)/eco.inputs.sha256 $(LANE_FLAGS_SCRIPTS),$(FLOW_SETTINGS) $(LANE_FLAGS_HOLD_MARGIN))

do-lane-flags:
	rm -rf $(LANE_FLAGS_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/lane_flags.tcl RUN_LOG_NAME_STEM=8_lane_flags \
		LANE_FLAGS_RESULTS_DIR=$(LANE_FLAGS_RESULTS) LANE_FLAGS_HOLD_MARGIN=$(LANE_FLAGS_HOLD_MARGIN)
	$(LANE_FLAGS_ORFS) do-6_final.sdc do-6_report
	$(call merge_gds,$(LANE_FLAGS_VARIANT))

# The final layout, which the reports, the own checks, the hand-off views and
# the ECO's sign-off read: release 1.6's, the lane-flag ECO on release 1.5's
# layout. Release 1.5's own sign-off reads the ECO variant.
FINAL_VARIANT := $(LANE_FLAGS_VARIANT)
FINAL_RESULTS := $(LANE_FLAGS_RESULTS)
FINAL_ORFS = $(LANE_FLAGS_ORFS)
FINAL_STAGE := lane-flags


# Clock insertion and skew per domain and crossing, from a session for each
# mode and corner, and the share of SLVT cells. Each fails when a target is
# missed.
CLOCK_REPORT_DIR := $(BUILD)/clock_report
CLOCK_TABLE ?= $(CLOCK_REPORT_DIR)/clock_table.rst
CLOCK_RUN ?= a local build
CLOCK_SESSIONS := func_slow func_fast shift_slow shift_fast

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR) && rm -f $(CLOCK_REPORT_DIR)/*.tsv
	for session in $(CLOCK_SESSIONS); do \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$session \
			CLOCK_REPORT_MODE=$${session%_*} CLOCK_REPORT_CORNER=$${session#*_} \
			CLOCK_REPORT_ODB=$(or $(CLOCK_REPORT_ODB),$(FINAL_RESULTS)/6_final.odb) \
			CLOCK_REPORT_ESTIMATE=$(or $(CLOCK_REPORT_ESTIMATE),0) \
			CLOCK_REPORT_DATA=$(CLOCK_REPORT_DIR)/$$session.tsv || exit 1; \
	done
	$(PYTHON) $(ROOT)/flow/scripts/clock_table.py --run "$(CLOCK_RUN)" --out $(CLOCK_TABLE) \
		$(addprefix $(CLOCK_REPORT_DIR)/,$(addsuffix .tsv,$(CLOCK_SESSIONS)))

vt-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/vt_report.tcl RUN_LOG_NAME_STEM=vt_report \
		VT_REPORT_ODB=$(or $(VT_REPORT_ODB),$(FINAL_RESULTS)/6_final.odb)

# Hold cells of the final layout by the endpoints they serve and the step
# that added them
HOLD_REPORT_DIR := $(BUILD)/hold_report
.PHONY: hold-report hold-margin

hold-report:
	@mkdir -p $(HOLD_REPORT_DIR)
	$(PYTHON) $(ROOT)/flow/scripts/hold_cells.py $(FINAL_RESULTS)/6_final.def \
		--step "after the clock tree=$(RESULTS)/4_cts.odb.def" --step "global route=$(RESULTS)/5_1_grt.odb.def" \
		--step "ECO=$(ECO_RESULTS)/6_final.def" --out $(HOLD_REPORT_DIR)/hold_cells.rst \
		--endpoints $(HOLD_REPORT_DIR)/hold_endpoints.tsv

# Hold slack of each repair step, as the flow reads it, against sign-off's at
# the same endpoints. SIGNOFF_TIMING is the timing folder of a sign-off run on
# this layout.
SIGNOFF_TIMING ?= $(BUILD)/signoff/sarawak_tam/timing
HOLD_STEPS := 4_cts:$(RESULTS)/4_cts.odb:placement 5_1_grt:$(RESULTS)/5_1_grt.odb:global_routing \
	eco:$(ECO_RESULTS)/6_final.odb:extraction

hold-margin: hold-report
	for step in $(HOLD_STEPS); do \
		IFS=: read name odb parasitics <<< "$$step"; \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/endpoint_slack.tcl RUN_LOG_NAME_STEM=endpoint_slack_$$name \
			ENDPOINT_ODB=$$odb ENDPOINT_PARASITICS=$$parasitics ENDPOINT_SLACK_MAX=60 \
			ENDPOINT_DATA=$(HOLD_REPORT_DIR)/endpoints_$$name.tsv || exit 1; \
	done
	$(PYTHON) $(ROOT)/flow/scripts/hold_margin.py --signoff $(SIGNOFF_TIMING) \
		--hold-cells $(HOLD_REPORT_DIR)/hold_endpoints.tsv --out $(HOLD_REPORT_DIR)/hold_margin.rst \
		--stage "after the clock tree=$(HOLD_REPORT_DIR)/endpoints_4_cts.tsv" \
		--stage "global route=$(HOLD_REPORT_DIR)/endpoints_5_1_grt.tsv" \
		--stage "ECO=$(HOLD_REPORT_DIR)/endpoints_eco.tsv"

# Lead of every register-file clock pin on the registers that launch into
# it, in mode func at FF, where its inputs need their 50 ps of hold
MACRO_LEADS_ODB ?= $(FINAL_RESULTS)/6_final.odb
MACRO_LEADS_PARASITICS ?= extraction
MACRO_LEADS_DATA ?= $(HOLD_REPORT_DIR)/macro_leads.tsv
.PHONY: macro-leads

macro-leads:
	@mkdir -p $(dir $(MACRO_LEADS_DATA))
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/macro_leads.tcl RUN_LOG_NAME_STEM=macro_leads \
		MACRO_LEADS_ODB=$(MACRO_LEADS_ODB) MACRO_LEADS_CORNER=fast \
		MACRO_LEADS_PARASITICS=$(MACRO_LEADS_PARASITICS) MACRO_LEADS_DATA=$(MACRO_LEADS_DATA)

clean:
	rm -rf $(FLOW_DIR)

# The project's own simulations
.PHONY: divider-sim xcheck scan-sim capture-sim saturation-sim repeat-proof
divider-sim:
	SIMULATOR="$(SIMULATOR)" sh $(ROOT)/tests/divider/run.sh

saturation-sim:
	SIMULATOR="$(SIMULATOR)" sh $(ROOT)/tests/saturation/run.sh

# The ECO's bench at TAP_LANES 8, with lanes 6 and 7 on status bits 9 and 10.
# Sign-off's mutant runs cannot take it as an extra bench, since a mutated
# design keeps no parameter.
.PHONY: lanes8-sim
lanes8-sim: eco-source
	SIMULATOR="$(SIMULATOR)" sh $(ROOT)/tests/lanes8/run.sh $(ECO_DESIGN_JSON) $(BUILD)/lanes8

# The saturation simulation on the ECO's patched copy, where a saturated
# count also sets its lane's error flag
.PHONY: saturation-sim-eco
saturation-sim-eco: eco-source
	SIMULATOR="$(SIMULATOR)" DESIGN_JSON=$(ECO_DESIGN_JSON) SATURATION_BUILD=$(BUILD)/saturation_eco \
		sh $(ROOT)/tests/saturation/run.sh

repeat-proof:
	sh $(ROOT)/tests/repeat_proof/run.sh

xcheck:
	SIMULATOR="$(SIMULATOR)" bash $(ROOT)/tests/xcheck/run.sh $(ROOT)

SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
scan-sim:
	FLOW_HOME=$(FLOW_HOME) SIMULATOR="$(SIMULATOR)" CELL_MODELS="$(CELL_MODELS)" bash $(ROOT)/tests/scan/run.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.tsv

# Scan capture of the status word with the lane-flag flops unknown.
# CAPTURE_ARGS=+take_flags lets the flags past test_mode, and the run must fail.
CAPTURE_NETLIST ?= $(FINAL_RESULTS)/6_final.v
CAPTURE_ARGS ?=
capture-sim:
	FLOW_HOME=$(FLOW_HOME) SIMULATOR="$(SIMULATOR) $(BENCH_SIM_ARGS)" CELL_MODELS="$(CELL_MODELS)" \
		bash $(ROOT)/tests/capture/run.sh $(CAPTURE_NETLIST) $(RESULTS)/scan_chains.tsv $(CAPTURE_ARGS)

# Scan hops of the final layout: the cells on each link, its clock leaves
# and their hold loss in mode shift at the fast corner
SCAN_HOPS_DEF ?= $(FINAL_RESULTS)/6_final.def
SCAN_HOPS_ODB ?= $(FINAL_RESULTS)/6_final.odb
SCAN_HOPS_SPEF ?= $(FINAL_RESULTS)/6_final.spef
SCAN_HOPS_DIR := $(BUILD)/scan_hops
.PHONY: scan-hops

scan-hops:
	@mkdir -p $(SCAN_HOPS_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/scan_timing.tcl RUN_LOG_NAME_STEM=scan_timing \
		SCAN_TIMING_MODE=shift SCAN_TIMING_CORNER=fast SCAN_TIMING_ODB=$(SCAN_HOPS_ODB) \
		SCAN_TIMING_SPEF=$(SCAN_HOPS_SPEF) SCAN_TIMING_DATA=$(SCAN_HOPS_DIR)/timing_shift_fast.tsv
	$(PYTHON) $(FLOW_SCRIPTS)/scan_hops.py $(SCAN_HOPS_DEF) --timing $(SCAN_HOPS_DIR)/timing_shift_fast.tsv \
		--hops $(SCAN_HOPS_DIR)/hops.tsv | tee $(SCAN_HOPS_DIR)/summary.txt

# Spare cells of the final layout: their kinds, regions and area, used and
# free, their distance from registers and ports, and their places against the
# placed design. The spares that the patch list SPARE_PATCH names must be
# wired as it says, and every other one must be tied and open. An empty
# SPARE_PATCH names no spare. The final layout's list is the lane-flag
# ECO's. SPARE_REGISTER_DISTANCE and SPARE_PORT_DISTANCE
# (um) bound the distance to the nearest logic group, as the layout notes
# derive them.
SPARE_PLACED_ODB ?= $(RESULTS)/4_cts.odb
SPARE_FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
SPARE_PATCH ?= $(LANE_FLAGS_RESULTS)/lane_flags_patch.tsv
SPARE_REGISTER_DISTANCE ?= 20
SPARE_PORT_DISTANCE ?= 32
SPARE_REPORT_DIR := $(BUILD)/spare_report
.PHONY: spare-report

spare-report:
	rm -rf $(SPARE_REPORT_DIR) && mkdir -p $(SPARE_REPORT_DIR)
	$(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_SCRIPTS)/spare_report.tcl RUN_LOG_NAME_STEM=spare_report \
		SPARE_PLACED_ODB=$(SPARE_PLACED_ODB) SPARE_FINAL_ODB=$(SPARE_FINAL_ODB) SPARE_PATCH=$(SPARE_PATCH) \
		SPARE_REGISTER_DISTANCE=$(SPARE_REGISTER_DISTANCE) SPARE_PORT_DISTANCE=$(SPARE_PORT_DISTANCE) \
		SPARE_REPORT=$(SPARE_REPORT_DIR)/spare_report.rst

# Hold and setup of every data input in each mode at each corner, with the
# hand-off parasitics and the sign-off constraints, once with the port drivers
# that they assume and once without them. It fails on any miss.
INPUT_HOLD_ODB ?= $(FINAL_RESULTS)/6_final.odb
INPUT_HOLD_SPEF ?= $(HANDOFF)/sarawak_tam.spef
INPUT_HOLD_DIR := $(BUILD)/input_hold
INPUT_HOLD_RUN ?= a local build
INPUT_HOLD_READINGS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(foreach drivers,assumed none,\
	$(mode):$(corner):$(drivers))))
.PHONY: input-hold

# Tables of every reading: $(1) database, $(2) parasitics, $(3) folder
define input_hold_tables
	rm -rf $(3) && mkdir -p $(3)
	for reading in $(INPUT_HOLD_READINGS); do \
		IFS=: read mode corner drivers <<< "$$reading"; \
		$(FINAL_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(ROOT)/tests/input_hold/input_hold.tcl \
			RUN_LOG_NAME_STEM=input_hold_$${mode}_$${corner}_$$drivers \
			HANDOFF_ODB=$(1) HANDOFF_SPEF=$(2) HANDOFF_CORNER=$$corner \
			INPUT_HOLD_SDC=$(ROOT)/constraints/sarawak_tam_$$mode.sdc INPUT_HOLD_DRIVERS=$$drivers \
			INPUT_HOLD_OUT=$(3)/$${mode}_$${corner}_$$drivers.tsv > /dev/null || exit 1; \
	done
endef

input-hold:
	$(call input_hold_tables,$(INPUT_HOLD_ODB),$(INPUT_HOLD_SPEF),$(INPUT_HOLD_DIR))
	$(PYTHON) $(ROOT)/tests/input_hold/input_hold.py --run "$(INPUT_HOLD_RUN)" --out $(INPUT_HOLD_DIR)/input_hold.rst \
		$(foreach reading,$(INPUT_HOLD_READINGS),--table $(reading)=$(INPUT_HOLD_DIR)/$(subst :,_,$(reading)).tsv)


# Sign-off. CI runs the function checks, the flow through the ECO, the early
# check of the placed design and the project's own checks; make signoff runs
# the whole sign-off on the final layout after the same own checks.
SIGNOFF_CONFIG := signoff/sarawak_tam.toml
ECO_SIGNOFF_CONFIG := signoff/sarawak_tam_eco.toml
SIGNOFF_CORES := 8
.PHONY: ci ci-function ci-function-eco ci-early ci-early-eco ci-rebuilt own-checks signoff

ci: ci-function ci-function-eco $(FINAL_STAGE) flow-check equivalence equivalence-eco ci-early ci-early-eco \
	own-checks ci-rebuilt

ci-function:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
		--out build/signoff/ci_function

ci-function-eco: eco-source
	cd $(ROOT) && signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
		--out build/signoff/ci_function_eco

# The committed hand-off views, which are the ECO's, against the ones that
# the own checks just built, and the power sources of both layouts
ci-rebuilt: own-checks
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only rebuilt --out build/signoff/ci_rebuilt
	cd $(ROOT) && signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only rebuilt --out build/signoff/ci_rebuilt_eco

ci-early: place
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(RESULTS)/3_place.odb.def \
		--out build/signoff/ci_early

# The ECO moves no cell, so its early check reads its final layout.
ci-early-eco: eco-source $(FINAL_STAGE)
	cd $(ROOT) && signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LANE_FLAGS_RESULTS)/6_final.def \
		--out build/signoff/ci_early_eco

own-checks: $(FINAL_STAGE)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory divider-sim
	$(MAKE) --no-print-directory divider-netlist-sim
	$(MAKE) --no-print-directory saturation-sim
	$(MAKE) --no-print-directory saturation-sim-eco
	$(MAKE) --no-print-directory lanes8-sim
	$(MAKE) --no-print-directory repeat-proof
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory capture-sim
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory vt-report
	$(MAKE) --no-print-directory spare-report
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory input-hold

# SIGNOFF_ARGS takes further options, such as --record after a change that
# moves the recorded figures.
SIGNOFF_ARGS ?=

# Both layouts are signed off: release 1.5's and the ECO's. The second runs
# even when the first fails.
signoff: own-checks eco-synth
	cd $(ROOT) && status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/sarawak_tam || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/sarawak_tam_eco || status=1; \
	exit $$status

# Checks after the flow
include $(TOOLS_DIR)/equivalence.mk

.PHONY: equivalence flow-check

# Equivalence of release 1.5's flow's last netlist with the released RTL.
# The newest of these files is the last stage's: the ECO stage's netlist,
# the final one, or the routed or placed database, from which the flow
# writes a netlist first. The lane-flag ECO's netlist is proved apart.
EQ_CANDIDATES = $(ECO_RESULTS)/6_final.v $(RESULTS)/6_final.v $(RESULTS)/5_route.odb $(RESULTS)/3_place.odb

equivalence: synth
	@netlist=$$(ls -t $(EQ_CANDIDATES) 2>/dev/null | head -n 1); \
	if [ -z "$$netlist" ]; then echo "equivalence: the flow has written no netlist yet" >&2; exit 1; fi; \
	if [[ $$netlist == *.odb ]]; then $(ORFS) $$(basename $$netlist).v || exit 1; netlist=$$netlist.v; fi; \
	echo "equivalence: $$netlist against the RTL"; \
	$(call EQ_PROVE,$$netlist,$(BUILD)/equivalence)

# Equivalence of the lane-flag ECO's netlist, written from its routed
# database, with the patched RTL, with the patched synthesis's inner stages
# as hints. The ECO writes which spare flop holds which lane's flag, and the
# proof pairs them by that map.
.PHONY: equivalence-eco equivalence-netlist
equivalence-eco: eco-synth $(FINAL_STAGE)
	$(MAKE) --no-print-directory equivalence-netlist DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
		EQ_NETLIST=$(LANE_FLAGS_RESULTS)/6_final.v EQ_OUT=$(BUILD)/equivalence_eco \
		EQ_REGISTER_MAP=$(LANE_FLAGS_RESULTS)/lane_flags_registers.tsv

equivalence-netlist:
	@echo "equivalence: $(EQ_NETLIST) against $(DESIGN_JSON)'s RTL"
	$(call EQ_PROVE,$(EQ_NETLIST),$(EQ_OUT))

# Gate on the reports of the last stage that the flow has built
flow-check:
	$(PYTHON) $(ROOT)/flow/flow_check.py --flow $(FLOW_DIR) --design $(DESIGN_JSON) --config $(FLOW_CONFIG) \
		--messages $(TOOLS_DIR)/layout_messages.tsv --pending $(ROOT)/signoff/pending

# Placement picture of the final layout with every macro labelled by unit,
# and a small copy for the README
PLACE_PICTURE_DEF ?= $(FINAL_RESULTS)/6_final.def
# Spares of the lane-flag ECO's patch list are drawn as used.
PLACE_PICTURE_USED ?= $(SPARE_PATCH)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p'
.PHONY: picture-place

picture-place:
	@mkdir -p $(REPORTS)
	lefs=$$($(PICTURE_LEFS)) && \
	$(KLAYOUT_PYTHON) $(ROOT)/flow/scripts/place_picture.py $(PLACE_PICTURE_DEF) --lef $$lefs \
		--png $(REPORTS)/6_final_place.png --small-png $(REPORTS)/6_final_place_small.png \
		$(if $(PLACE_PICTURE_USED),--used $(PLACE_PICTURE_USED))

# Clock results for the chip team
# clock-table keeps the clock report's table in doc/, with the run that built
# the layout named by CLOCK_RUN.
.PHONY: clock-table
clock-table:
	$(MAKE) --no-print-directory clock-report CLOCK_TABLE=$(ROOT)/doc/clock_table.rst

# Divider simulation of the routed netlist, with delays written from the
# routed database at each corner, and its waveform at SS for the clock page
include $(TOOLS_DIR)/simulation.mk

DIVIDER_NETLIST ?= $(FINAL_RESULTS)/6_final.v
DIVIDER_ODB ?= $(FINAL_RESULTS)/6_final.odb
DIVIDER_DIR := $(BUILD)/divider/netlist
.PHONY: divider-sdf divider-netlist-sim divider-picture

divider-sdf:
	for corner in slow fast; do \
		mkdir -p $(DIVIDER_DIR)/$$corner && \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_sdf.tcl RUN_LOG_NAME_STEM=write_sdf_$$corner \
			SDF_CORNER=$$corner SDF_ODB=$(DIVIDER_ODB) SDF_FILE=$(DIVIDER_DIR)/$$corner/sarawak_tam.sdf \
			SDF_PROBES=$(DIVIDER_DIR)/$$corner/probes.svh || exit 1; \
	done

divider-netlist-sim: divider-sdf
	for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) SIMULATOR="$(SIMULATOR)" \
		SIMULATOR_DELAY_ARGS="$(call SIM_DELAY_ARGS,divider_netlist_tb.dut,$(DIVIDER_DIR)/$$corner/sarawak_tam.sdf,$(DIVIDER_DIR)/$$corner/timing_checks.tsv)" \
		bash $(ROOT)/tests/divider/run_netlist.sh $(DIVIDER_NETLIST) $(DIVIDER_DIR)/$$corner || exit 1; \
	done

divider-picture:
	$(PYTHON) $(ROOT)/tests/divider/waveform.py $(DIVIDER_DIR)/slow/divider_netlist.vcd $(ROOT)/runs/pictures/divider_netlist.png \
		--title "$(CLOCK_RUN), routed netlist with the delays at SS"

# Gating analysis: how often each register-file port and register group is
# enabled in both workload runs, the sign-off power of the workload, and the
# setup timing at SS that a clock gate's enable would meet
GATING_DIR ?= $(BUILD)/gating
GATING_CORES := 4
GATING_ODB ?= $(FINAL_RESULTS)/6_final.odb
GATING_SPEF ?= $(FINAL_RESULTS)/6_final.spef
GATING_SIGNOFF ?= $(ROOT)/build/signoff/sarawak_tam
GATING_TOTAL_MW ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(GATING_SIGNOFF)/report.json"))["figures"]["power_mw"])')
.PHONY: gating-analysis

gating-analysis:
	@mkdir -p $(GATING_DIR)
	SIMULATOR="$(SIMULATOR) $(BENCH_SIM_ARGS)" bash $(ROOT)/tests/gating/run.sh $(GATING_DIR)
	$(ORFS) NUM_CORES=$(GATING_CORES) run RUN_SCRIPT=$(ROOT)/tests/gating/clock_tree.tcl RUN_LOG_NAME_STEM=gating_clock_tree \
		GATING_ODB=$(GATING_ODB) GATING_OUT=$(GATING_DIR)/clock_tree.tsv
	$(ORFS) NUM_CORES=$(GATING_CORES) run RUN_SCRIPT=$(ROOT)/tests/gating/timing.tcl RUN_LOG_NAME_STEM=gating_timing \
		GATING_ODB=$(GATING_ODB) GATING_SPEF=$(GATING_SPEF) GATING_OUT=$(GATING_DIR)/timing
	for corner in typical slow; do \
		$(ORFS) NUM_CORES=$(GATING_CORES) run RUN_SCRIPT=$(ROOT)/tests/gating/gate_cells.tcl \
			RUN_LOG_NAME_STEM=gating_cells_$$corner GATING_CORNER=$$corner GATING_OUT=$(GATING_DIR)/cells_$$corner || exit 1; \
	done
	$(PYTHON) $(ROOT)/tests/gating/tables.py --dir $(GATING_DIR) --power $(GATING_SIGNOFF)/power/instances.tsv \
		--signoff-sta $(GATING_SIGNOFF)/timing/func/SS/sta.tsv --total-mw $(GATING_TOTAL_MW) \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
		--out $(GATING_DIR)/gating_tables.md

# Static drop by level: each rail once as it is and once with each metal or
# via level made ideal, from sign-off's instance power of the same layout,
# and a drop map of each rail
IR_DEF ?= $(FINAL_RESULTS)/6_final.def
IR_POWER_TSV ?= $(ROOT)/build/signoff/sarawak_tam/power/instances.tsv
IR_SOURCES ?= $(ROOT)/signoff/power_sources.toml
IR_DIR ?= $(BUILD)/ir_split
IR_LEVELS := none M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 M4 V3,V2,V1 M3,M2,M1
# Sign-off's macro power: the Liberty's own, to which it adds the
# specification's 2.2 and 1.0 mW
IR_MACRO_MW ?=
.PHONY: ir-split

ir-split:
	@mkdir -p $(IR_DIR)
	for net in VDD VSS; do for level in $(IR_LEVELS); do \
		scale=$$(echo $$level | tr ',' '\n' | grep -v none | sed 's/$$/=0.001/' | tr '\n' ' '); \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_$${net}_$$level \
			IR_DEF=$(IR_DEF) IR_NET=$$net IR_VOLTS=0.7 IR_POWER_TSV=$(IR_POWER_TSV) \
			IR_MACRO_MW="$(IR_MACRO_MW)" IR_SOURCES=$(IR_SOURCES) IR_SOURCE_UM=2.0 \
			IR_LAYER_SCALE="$$scale" IR_OUT=$(IR_DIR)/$${net}_$$level > $(IR_DIR)/$${net}_$$level.log 2>&1 || \
			{ tail -5 $(IR_DIR)/$${net}_$$level.log; exit 1; }; \
	done; done
	$(PYTHON) $(ROOT)/flow/scripts/ir_split.py $(IR_DIR) 0.7 | tee $(IR_DIR)/split.txt
	for net in VDD VSS; do \
		$(PYTHON) $(ROOT)/flow/scripts/ir_map.py $(IR_DIR)/$${net}_none.voltage.csv $$net 0.7 21 $(IR_DIR)/$$net.png || exit 1; \
	done

# Hand-off views of the final layout for the chip team, and their checks.
# Every timing view is written in a session of one corner, since with several
# loaded the fast view takes the slow corner's clock arrivals.
include $(TOOLS_DIR)/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast typical
HANDOFF_THREADS := 3
corner_tag = $(patsubst $(1):%,%,$(filter $(1):%,slow:ss fast:ff typical:tt))
corner_name = $(patsubst $(1):%,%,$(filter $(1):%,slow:SS fast:FF typical:TT))
HANDOFF_RUN = $(HANDOFF_TOOL_ENV) $(FINAL_ORFS) NUM_CORES=$(HANDOFF_THREADS) run HANDOFF_DIR=$(HANDOFF) \
	HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb

.PHONY: handoff handoff-check handoff-update

# Views in the repository, and those kept out of it by size (listed in the
# manifest)
HANDOFF_COMMITTED := $(ROOT)/handoff
HANDOFF_KEPT = sarawak_tam.lef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach tag,ss tt ff,sarawak_tam_$(mode)_$(tag).lib sarawak_tam_$(mode)_$(tag).sdc))
HANDOFF_BUILT_ONLY := sarawak_tam.gds sarawak_tam.v sarawak_tam_sim.v sarawak_tam.spef
HANDOFF_MANIFEST := sarawak_tam_manifest.tsv

# $(1) mode, $(2) corner
define handoff_timing
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_arrivals.tcl RUN_LOG_NAME_STEM=handoff_arrivals_$(1)_$(2) \
		HANDOFF_CORNER=$(2) HANDOFF_SIGNOFF_SDC=$(ROOT)/constraints/sarawak_tam_$(1).sdc \
		HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).tsv
	$(PYTHON) $(FLOW_SCRIPTS)/handoff_sdc.py --constraints $(ROOT)/constraints/sarawak_tam_$(1).sdc \
		--name constraints/sarawak_tam_$(1).sdc --arrivals $(HANDOFF_WORK)/arrivals_$(1)_$(2).tsv \
		--mode $(1) --corner $(call corner_name,$(2)) --variant $(FINAL_VARIANT) \
		--out $(HANDOFF)/sarawak_tam_$(1)_$(call corner_tag,$(2)).sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$(1)_$(2) \
		HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF)/sarawak_tam_$(1)_$(call corner_tag,$(2)).sdc \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$(1)_$(2).sdc \
		HANDOFF_LIBRARY=sarawak_tam_$(1)_$(call corner_tag,$(2)) \
		HANDOFF_LIB=$(HANDOFF_WORK)/sarawak_tam_$(1)_$(call corner_tag,$(2)).lib
	$(if $(HANDOFF_MODEL_FIX),$(HANDOFF_MODEL_FIX) --sdc $(HANDOFF_WORK)/model_$(1)_$(2).sdc \
		--lib $(HANDOFF_WORK)/sarawak_tam_$(1)_$(call corner_tag,$(2)).lib)
	$(PYTHON) $(FLOW_SCRIPTS)/handoff_view.py --body $(HANDOFF_WORK)/sarawak_tam_$(1)_$(call corner_tag,$(2)).lib \
		--title "timing model, mode $(1), corner $(call corner_name,$(2))" --variant $(FINAL_VARIANT) \
		--out $(HANDOFF)/sarawak_tam_$(1)_$(call corner_tag,$(2)).lib

endef

handoff: $(FINAL_STAGE)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/sarawak_tam.gds
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
		HANDOFF_LEF=$(HANDOFF_WORK)/sarawak_tam.lef
	$(PYTHON) $(FLOW_SCRIPTS)/handoff_view.py --body $(HANDOFF_WORK)/sarawak_tam.lef \
		--title "abstract" --variant $(FINAL_VARIANT) --out $(HANDOFF)/sarawak_tam.lef
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(mode),$(corner))))
	$(PYTHON) $(FLOW_SCRIPTS)/handoff_manifest.py --dir $(HANDOFF) --variant $(FINAL_VARIANT) \
		--out $(HANDOFF)/$(HANDOFF_MANIFEST) $(HANDOFF_BUILT_ONLY)

# The committed copies for a release: the views that suit a repository and
# the manifest of the others. Sign-off compares each with the build.
handoff-update:
	@test -f $(HANDOFF)/$(HANDOFF_MANIFEST) || { echo "handoff-update: run make handoff first" >&2; exit 1; }
	mkdir -p $(HANDOFF_COMMITTED)
	rm -f $(HANDOFF_COMMITTED)/*
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_KEPT) $(HANDOFF_MANIFEST)) $(HANDOFF_COMMITTED)/

# The hand-off constraints are timed against the sign-off constraints on the
# routed block, and the timing model in a wrapper against the routed block.
# A comparison that fails is listed and the others still run; a run that
# cannot finish stops the check.
# Sign-off finds its reference register while it times, and the hand-off
# script finds its own from the same arrivals. Registers within a hundredth
# of a picosecond of the mean can swap, which moved input slacks by up to
# 0.013 ps in run I. With a delay cell right behind scan_in, the flop's
# library setup time on falling data read 0.12 ps apart between the two
# forms of the same budget (mode shift at FF), with the data and clock slews
# equal. A model reads delays between the points of its load table, 1.1 ps
# off at most in run I.
HANDOFF_SDC_TOLERANCE := 0.2
HANDOFF_MODEL_TOLERANCE := 2.0
HANDOFF_FAILED := $(HANDOFF_CHECK)/failed

# $(1) mode, $(2) corner
define handoff_check_timing
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/tests/handoff/port_slacks.tcl RUN_LOG_NAME_STEM=handoff_check_signoff_$(1)_$(2) \
		HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(ROOT)/constraints/sarawak_tam_$(1).sdc \
		HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/signoff_$(1)_$(2).tsv \
		HANDOFF_CHECK_PLAIN_OUT=$(HANDOFF_CHECK)/signoff_plain_$(1)_$(2).tsv
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/tests/handoff/port_slacks.tcl RUN_LOG_NAME_STEM=handoff_check_handoff_$(1)_$(2) \
		HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(HANDOFF)/sarawak_tam_$(1)_$(call corner_tag,$(2)).sdc \
		HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/handoff_$(1)_$(2).tsv \
		HANDOFF_CHECK_PLAIN_OUT=$(HANDOFF_CHECK)/handoff_plain_$(1)_$(2).tsv
	$(PYTHON) $(ROOT)/tests/handoff/compare_slacks.py --label "sdc $(1) $(call corner_name,$(2))" \
		--tolerance $(HANDOFF_SDC_TOLERANCE) sdc \
		--signoff $(HANDOFF_CHECK)/signoff_$(1)_$(2).tsv --handoff $(HANDOFF_CHECK)/handoff_$(1)_$(2).tsv \
		--signoff-plain $(HANDOFF_CHECK)/signoff_plain_$(1)_$(2).tsv \
		--handoff-plain $(HANDOFF_CHECK)/handoff_plain_$(1)_$(2).tsv \
		|| echo "sdc $(1) $(call corner_name,$(2))" >> $(HANDOFF_FAILED)
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/tests/handoff/port_slacks.tcl RUN_LOG_NAME_STEM=handoff_check_flat_$(1)_$(2) \
		HANDOFF_CORNER=$(2) HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/model_$(1)_$(2).sdc \
		HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/flat_$(1)_$(2).tsv
	$(PYTHON) $(ROOT)/tests/handoff/model_top.py --netlist $(HANDOFF)/sarawak_tam_sim.v \
		--sdc $(HANDOFF_WORK)/model_$(1)_$(2).sdc \
		--verilog $(HANDOFF_CHECK)/wrapper.v --out-sdc $(HANDOFF_CHECK)/wrapper_$(1)_$(2).sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/tests/handoff/port_slacks.tcl RUN_LOG_NAME_STEM=handoff_check_model_$(1)_$(2) \
		HANDOFF_CHECK_MODEL=$(HANDOFF)/sarawak_tam_$(1)_$(call corner_tag,$(2)).lib \
		HANDOFF_CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v HANDOFF_CHECK_SDC=$(HANDOFF_CHECK)/wrapper_$(1)_$(2).sdc \
		HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/model_$(1)_$(2).tsv
	$(PYTHON) $(ROOT)/tests/handoff/compare_slacks.py --label "model $(1) $(call corner_name,$(2))" \
		--tolerance $(HANDOFF_MODEL_TOLERANCE) model \
		--flat $(HANDOFF_CHECK)/flat_$(1)_$(2).tsv --model $(HANDOFF_CHECK)/model_$(1)_$(2).tsv \
		--skip 'rst_.*' --skip-reason "their bound ignores the clock latency, which the model cannot hold" \
		|| echo "model $(1) $(call corner_name,$(2))" >> $(HANDOFF_FAILED)

endef

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(PYTHON) $(ROOT)/tests/handoff/check_lef.py --def $(FINAL_RESULTS)/6_final.def --lef $(HANDOFF)/sarawak_tam.lef \
		|| echo "lef" >> $(HANDOFF_FAILED)
	$(PYTHON) $(ROOT)/tests/handoff/check_views.py --gds $(HANDOFF)/sarawak_tam.gds --flow-gds $(FINAL_RESULTS)/6_final.gds \
		--full $(HANDOFF)/sarawak_tam.v --sim $(HANDOFF)/sarawak_tam_sim.v --flow-netlist $(FINAL_RESULTS)/6_final.v \
		--spef $(HANDOFF)/sarawak_tam.spef || echo "views" >> $(HANDOFF_FAILED)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_timing,$(mode),$(corner))))
	@if [ -s $(HANDOFF_FAILED) ]; then echo "handoff-check: failed: $$(paste -sd, $(HANDOFF_FAILED))"; exit 1; fi
	@echo "handoff-check: every hand-off view agrees with the final layout"
