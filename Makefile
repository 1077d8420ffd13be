SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/config.mk
include tools/tools.mk

STAMP_DIR = $(BUILD_DIR)/stamps
SCRIPT_DIR = $(ROOT)/flow/scripts
FLOORPLAN_DB = $(BUILD_DIR)/2_floorplan.odb
PDN_DB = $(BUILD_DIR)/3_pdn.odb
PLACE_DB = $(BUILD_DIR)/4_place.odb
PLACE_DEF = $(BUILD_DIR)/4_place.def
SCAN_DB = $(BUILD_DIR)/4_scan.odb
SCAN_DEF = $(BUILD_DIR)/4_scan.def
SCAN_NETLIST = $(BUILD_DIR)/4_scan.v
SCAN_CHAINS = $(BUILD_DIR)/scan_chains.txt
CTS_DB = $(BUILD_DIR)/5_cts.odb
GROUTE_DB = $(BUILD_DIR)/5_1_groute.odb
ROUTE_DB = $(BUILD_DIR)/5_2_route.odb
ECO_DB = $(BUILD_DIR)/5_3_eco.odb
FINAL_DB = $(BUILD_DIR)/6_final.odb
FINAL_OUTPUTS = $(addprefix $(BUILD_DIR)/6_final.,def v spef)
FINAL_GDS = $(BUILD_DIR)/6_final.gds
MODES = func shift capture mbist
VIEW_CORNERS = slow fast typical
MODE_SDCS = $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_NAME)_$(mode).sdc)
MODEL_SDC = $(VIEW_DIR)/$(DESIGN_NAME)_model.sdc
TIMING_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
LAYOUT_PICTURE = $(ROOT)/runs/layout.png
STAGE_SCRIPTS = $(SCRIPT_DIR)/chains.tcl $(SCRIPT_DIR)/timing.tcl
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

include eco/eco.mk
include eco/vt_swap.mk
include eco/spare.mk
include eco/metal.mk
include flow/integration.mk
include eco/metal_checks.mk
include flow/metal_map.mk
include flow/fix.mk

.PHONY: all synth floorplan pdn place scan cts groute route eco final gds views layout-picture picture model bench early early-netlist equivalence macro-views clean FORCE

all: final

# A stage runs again when the content of its inputs changes. Each stamp holds
# their sums and is rewritten only when these differ, so dates do not count.
update_stamp = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^) && echo '$(1)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# kit views
$(KIT_DIR)/lib/%.lib:
	mkdir -p $(@D)
	source=$$(ls $(KIT_LIB_DIR)/$*_nldm_*.lib* | head -1) && \
	  if [[ $$source == *.gz ]]; then gzip -dc $$source; else cat $$source; fi > $@.tmp && mv $@.tmp $@

# The macros' Liberty charges power for every clock edge, which would come
# on top of the specification's own macro power in sign-off. Sign-off gets a
# copy with the power groups emptied and the timing unchanged.
$(KIT_DIR)/power/%.lib: $(KIT_LIB_DIR)/%.lib $(ROOT)/flow/macro_power_view.py
	mkdir -p $(@D)
	python3 $(ROOT)/flow/macro_power_view.py $< $@

macro-views: $(MACRO_POWER_LIB_FILES)

# trial package
$(BUILD_DIR)/rtl/cvp_pkg.sv: $(ROOT)/rtl/cvp_pkg.sv FORCE
	mkdir -p $(@D)
	sed -E 's/(localparam int TRACK_ENTRIES = )[0-9]+;/\1$(TRACK_ENTRIES);/' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMP_DIR)/synth.sha: $(RTL_FILES) $(SDC_SOURCES) $(SYNTH_SCRIPT) $(SYNTH_LIB_FILES) FORCE
	@$(call update_stamp,$(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	mkdir -p $(LOG_DIR)
	rm -rf $(SYNTH_STAGES)
	$(synthesize) 2>&1 | tee $(LOG_DIR)/1_synth.log

# floorplan
floorplan: $(FLOORPLAN_DB)

# PIN_FILE holds the pins of an earlier layout as place_pin commands
# (flow/pin_file.py); left empty, the pin placer places them.
PIN_FILE ?=

$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) $(SCRIPT_DIR)/floorplan.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk $(LIB_FILES) $(PIN_FILE) FORCE
	@$(call update_stamp,)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	INPUT_NETLIST=$(SYNTH_NETLIST) OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/2_floorplan.def PIN_FILE=$(PIN_FILE) \
	  $(route) $(SCRIPT_DIR)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

# power grid
pdn: $(PDN_DB)

$(STAMP_DIR)/pdn.sha: $(FLOORPLAN_DB) $(SCRIPT_DIR)/pdn.tcl $(ROOT)/flow/config.mk FORCE
	@$(call update_stamp,)

$(PDN_DB): $(STAMP_DIR)/pdn.sha
	INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ \
	  $(route) $(SCRIPT_DIR)/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

# placement
place: $(PLACE_DB) $(PLACE_DEF)

$(STAMP_DIR)/place.sha: $(PDN_DB) $(SCRIPT_DIR)/place.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk $(LIB_FILES) FORCE
	@$(call update_stamp,)

$(PLACE_DB): $(STAMP_DIR)/place.sha
	INPUT_DB=$(PDN_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(PLACE_DEF) \
	  $(route) $(SCRIPT_DIR)/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log

$(PLACE_DEF): $(PLACE_DB)
	test -f $@

# scan stitching
scan: $(SCAN_DB) $(SCAN_DEF) $(SCAN_NETLIST)

$(STAMP_DIR)/scan.sha: $(PLACE_DB) $(SCRIPT_DIR)/scan.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk $(LIB_FILES) FORCE
	@$(call update_stamp,)

$(SCAN_DB): $(STAMP_DIR)/scan.sha
	INPUT_DB=$(PLACE_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(SCAN_DEF) OUTPUT_VERILOG=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(route) $(SCRIPT_DIR)/scan.tcl 2>&1 | tee $(LOG_DIR)/4_scan.log

$(SCAN_DEF) $(SCAN_NETLIST): $(SCAN_DB)
	test -f $@

# clock tree
# The stage also regroups the chains by clock leaf and writes their order again.
cts: $(CTS_DB)

$(STAMP_DIR)/cts.sha: $(SCAN_DB) $(SCRIPT_DIR)/cts.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SLOW_LIB_FILES) $(FAST_LIB_FILES) FORCE
	@$(call update_stamp,$(CTS_ARGS))

$(CTS_DB): $(STAMP_DIR)/cts.sha
	INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@ SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(route) $(SCRIPT_DIR)/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

# global route
groute: $(GROUTE_DB)

$(STAMP_DIR)/groute.sha: $(CTS_DB) $(SCRIPT_DIR)/groute.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SLOW_LIB_FILES) $(FAST_LIB_FILES) FORCE
	@$(call update_stamp,)

$(GROUTE_DB): $(STAMP_DIR)/groute.sha
	INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ \
	  $(route) $(SCRIPT_DIR)/groute.tcl 2>&1 | tee $(LOG_DIR)/5_1_groute.log

# trials
# A routing trial runs the global route of the current clock tree database with
# other settings on the command line, in a folder of its own, for example
# make trial-groute TRIAL=reserve10 ROUTING_LAYER_ADJUSTMENT=0.10
TRIAL_DIR = $(ROOT)/build/trials/$(TRIAL)

.PHONY: trial-groute
trial-groute: $(CTS_DB)
	test -n "$(TRIAL)"
	mkdir -p $(TRIAL_DIR)
	INPUT_DB=$(CTS_DB) OUTPUT_DB=$(TRIAL_DIR)/5_1_groute.odb REPORT_DIR=$(TRIAL_DIR) \
	  $(route) $(SCRIPT_DIR)/groute.tcl 2>&1 | tee $(TRIAL_DIR)/5_1_groute.log

# detailed route
route: $(ROUTE_DB)

$(STAMP_DIR)/route.sha: $(GROUTE_DB) $(SCRIPT_DIR)/route.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SLOW_LIB_FILES) $(FAST_LIB_FILES) FORCE
	@$(call update_stamp,)

$(ROUTE_DB): $(STAMP_DIR)/route.sha
	INPUT_DB=$(GROUTE_DB) OUTPUT_DB=$@ OUTPUT_SPEF=$(BUILD_DIR)/5_2_route.spef \
	  $(route) $(SCRIPT_DIR)/route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log

# repair on the routed block
eco: $(ECO_DB)

$(STAMP_DIR)/eco.sha: $(ROUTE_DB) $(SCRIPT_DIR)/eco.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SLOW_LIB_FILES) $(FAST_LIB_FILES) \
  $(wildcard $(ECO_PARASITICS)/*.spef) FORCE
	@$(call update_stamp,$(ECO_PARASITICS))

$(ECO_DB): $(STAMP_DIR)/eco.sha
	INPUT_DB=$(ROUTE_DB) OUTPUT_DB=$@ OUTPUT_SPEF=$(BUILD_DIR)/5_3_eco.spef \
	  $(route) $(SCRIPT_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log

# finish
final: $(FINAL_DB) $(FINAL_OUTPUTS)

$(STAMP_DIR)/final.sha: $(ECO_DB) $(SCRIPT_DIR)/final.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SLOW_LIB_FILES) $(FAST_LIB_FILES) FORCE
	@$(call update_stamp,)

$(FINAL_DB): $(STAMP_DIR)/final.sha
	INPUT_DB=$(ECO_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/6_final.def OUTPUT_VERILOG=$(BUILD_DIR)/6_final.v \
	  OUTPUT_SPEF=$(BUILD_DIR)/6_final.spef SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(route) $(SCRIPT_DIR)/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

$(FINAL_OUTPUTS): $(FINAL_DB)
	test -f $@

# The chain order is written by the scan stage and again by the clock tree
# and final stages, so it always follows the newest netlist.
$(SCAN_CHAINS): $(FINAL_DB)
	test -f $@

# GDS
gds: $(FINAL_GDS)

$(FINAL_GDS): $(BUILD_DIR)/6_final.def $(SCRIPT_DIR)/gds.py
	$(PYTHON_EXE) $(SCRIPT_DIR)/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $(@:.gds=.part.gds) 2>&1 | tee $(LOG_DIR)/6_gds.log
	mv $(@:.gds=.part.gds) $@

# hand-off views
# They come from the layout of the newest release, 1.6's, and read the
# libraries of all three flavours. Each mode's
# constraints are written with the tree's reference pins, and each corner's
# timing model in a session of its own. The abstract and the chain order
# come from the finished layout.
HANDOFF_DIR = $(FIX_DIR)
HANDOFF_DB = $(HANDOFF_DIR)/6_final.odb
HANDOFF_SPEF = $(HANDOFF_DIR)/6_final.spef
HANDOFF_DEF = $(HANDOFF_DIR)/6_final.def
VIEW_DIR = $(HANDOFF_DIR)/views
VIEW_LEF = $(VIEW_DIR)/$(DESIGN_NAME).lef

views: $(MODE_SDCS) $(TIMING_MODELS) $(VIEW_LEF) $(HANDOFF_DIR)/6_final.v $(HANDOFF_SPEF) $(HANDOFF_DIR)/6_final.gds $(HANDOFF_DIR)/scan_chains.txt

$(VIEW_LEF): $(HANDOFF_DB) $(SCRIPT_DIR)/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	INPUT_DB=$(HANDOFF_DB) OUTPUT_LEF=$@ \
	  $(route) $(SCRIPT_DIR)/abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/views_abstract.log

$(VIEW_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(ROOT)/constraints/$(DESIGN_NAME)_%.sdc $(SDC_SOURCES) $(SCRIPT_DIR)/mode_sdc.tcl
	mkdir -p $(@D)
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_SPEF) MODE_SDC=constraints/$(DESIGN_NAME)_$*.sdc OUTPUT_SDC=$@ \
	  $(if $(filter func,$*),OUTPUT_MODEL_SDC=$(MODEL_SDC)) \
	  $(route) $(SCRIPT_DIR)/mode_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/views_$*.log

$(MODEL_SDC): $(VIEW_DIR)/$(DESIGN_NAME)_func.sdc
	test -f $@

model_libs_slow = $(SWAP_SLOW_LIB_FILES)
model_libs_fast = $(SWAP_FAST_LIB_FILES)
model_libs_typical = $(SWAP_TYPICAL_LIB_FILES)

$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DB) $(HANDOFF_SPEF) $(MODEL_SDC) $(SCRIPT_DIR)/timing_model.tcl \
  $(SWAP_SLOW_LIB_FILES) $(SWAP_FAST_LIB_FILES) $(SWAP_TYPICAL_LIB_FILES)
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_SPEF) MODEL_SDC=$(MODEL_SDC) MODEL_CORNER=$* \
	  MODEL_LIB_FILES="$(model_libs_$*)" OUTPUT_LIB=$@ \
	  $(route) $(SCRIPT_DIR)/timing_model.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/views_$*.log

# integration figures
# The pin table in doc/ is generated from the hand-off DEF, and utilization
# and clock latency are measured on the hand-off layout, one corner a session.
.PHONY: pins utilization clock-report

pins: $(HANDOFF_DIR)/6_final.def $(ROOT)/flow/pin_table.py
	python3 $(ROOT)/flow/pin_table.py $(HANDOFF_DIR)/6_final.def -o doc/pins.rst

utilization: $(HANDOFF_DIR)/6_final.def $(ROOT)/flow/utilization.py
	mkdir -p $(HANDOFF_DIR)/reports
	python3 $(ROOT)/flow/utilization.py --def $(HANDOFF_DIR)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  | tee $(HANDOFF_DIR)/reports/utilization.txt

CLOCK_REPORTS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/reports/clock_report_$(corner).txt)
clock-report: $(CLOCK_REPORTS)

$(HANDOFF_DIR)/reports/clock_report_%.txt: $(HANDOFF_DB) $(HANDOFF_SPEF) $(SDC_SOURCES) $(SCRIPT_DIR)/clock_report.tcl \
  $(SWAP_SLOW_LIB_FILES) $(SWAP_FAST_LIB_FILES) $(SWAP_TYPICAL_LIB_FILES)
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_SPEF) MODE_SDC=constraints/$(DESIGN_NAME)_func.sdc \
	  CLOCK_CORNER=$* CLOCK_LIB_FILES="$(model_libs_$*)" CLOCK_REGISTERS="$(CLOCK_REGISTERS)" \
	  $(route) $(SCRIPT_DIR)/clock_report.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/clock_report_$*.log
	sed -n '/^clock report:/,$$p' $(HANDOFF_DIR)/logs/clock_report_$*.log > $@

# picture of the finished block for the README
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(HANDOFF_DIR)/6_final.def $(SCRIPT_DIR)/picture.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	INPUT_DEF=$< OUTPUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(SCRIPT_DIR)/picture.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/layout_picture.log

# picture of the placed block
picture: $(BUILD_DIR)/layout.png

$(STAMP_DIR)/picture.sha: $(PLACE_DEF) $(SCRIPT_DIR)/picture.tcl FORCE
	@$(call update_stamp,)

$(BUILD_DIR)/layout.png: $(STAMP_DIR)/picture.sha
	INPUT_DEF=$(PLACE_DEF) OUTPUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(SCRIPT_DIR)/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

# protocol models
model:
	$(MAKE) -C model

# sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: $(PLACE_DEF) $(MACRO_POWER_LIB_FILES)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

early-netlist: $(SYNTH_NETLIST) $(MACRO_POWER_LIB_FILES)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST)

# equivalence of the synthesized netlist and the RTL
equivalence: $(SYNTH_NETLIST)
	$(check_equivalence)

clean:
	rm -rf $(BUILD_DIR)

# own checks
# They read the routed netlist and DEF unless told otherwise, and never start
# a layout stage. A missing input fails the check.
CHECKS = $(ROOT)/checks
CHECK_DIR ?= $(BUILD_DIR)/checks
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
FINAL_DEF ?= $(BUILD_DIR)/6_final.def
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CELL_LIB_FILES = $(filter $(KIT_DIR)/%,$(SLOW_LIB_FILES))
CELL_MODELS = $(CHECK_DIR)/cells.v
MACRO_MODELS = $(wildcard $(ROOT)/macros/*.sv)
CELL_RTL_MODELS = $(sort $(wildcard $(ROOT)/tb/cells/*.sv))

.PHONY: checks check-scan-shift check-reset-x check-reset-x-rtl check-reset-x-netlist check-mbist check-cell-mix check-scan-structure check-faults

checks: check-scan-shift check-reset-x check-mbist check-cell-mix check-scan-structure

$(CELL_MODELS): $(CELL_LIB_FILES) $(CHECKS)/cell_models.py
	python3 $(CHECKS)/cell_models.py $(CELL_LIB_FILES) --lef $(SC_LEF) -o $@

check-scan-shift: $(CELL_MODELS)
	python3 $(CHECKS)/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --libraries $(CELL_LIB_FILES) --models $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --testbench $(CHECKS)/scan_shift_tb.sv --simulator "$(check_simulate)" --work $(CHECK_DIR)/scan_shift

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(RTL_FILES)
	python3 $(CHECKS)/reset_x.py --design rtl --sources $(RTL_FILES) $(MACRO_MODELS) $(CELL_RTL_MODELS) \
	  --testbench $(CHECKS)/reset_x_tb.sv --simulator "$(check_simulate)" --random-start "$(check_random_start)" \
	  --work $(CHECK_DIR)/reset_x_rtl

check-reset-x-netlist: $(CELL_MODELS)
	python3 $(CHECKS)/reset_x.py --design netlist --sources $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) \
	  --testbench $(CHECKS)/reset_x_tb.sv --simulator "$(check_simulate)" --random-start "$(check_random_start)" \
	  --work $(CHECK_DIR)/reset_x_netlist

check-mbist: $(CELL_MODELS)
	python3 $(CHECKS)/mbist_tap.py --sources $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) \
	  --testbench $(CHECKS)/mbist_tap_tb.sv --simulator "$(check_simulate)" --work $(CHECK_DIR)/mbist

check-cell-mix:
	python3 $(CHECKS)/cell_mix.py --def $(FINAL_DEF) --lef $(SC_LEF)

check-scan-structure: $(CELL_LIB_FILES)
	python3 $(CHECKS)/scan_structure.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --libraries $(CELL_LIB_FILES) \
	  $(if $(SPARE_FLOPS),--off-chain '$(SPARE_FLOPS)')

# each own check seen to fail on planted faults, on release 1.6: the netlist
# checks on its flow's final netlist, whose libraries are the flow's, the
# leakage faults in copies of its leakage tables, and the equivalence and
# spare faults on its swap and spare stages
check-faults: fix-sources
	sh tests/cases/floorplan_faults.sh $(FIX_FLOW_DIR)
	FINAL_NETLIST=$(FIX_FLOW_DIR)/6_final.v SCAN_CHAINS=$(FIX_FLOW_DIR)/scan_chains.txt sh tests/cases/scan_shift_faults.sh
	FINAL_NETLIST=$(FIX_FLOW_DIR)/6_final.v sh tests/cases/reset_x_faults.sh
	FINAL_NETLIST=$(FIX_FLOW_DIR)/6_final.v sh tests/cases/mbist_faults.sh
	FINAL_DEF=$(FIX_DIR)/6_final.def sh tests/cases/cell_mix_faults.sh
	FINAL_NETLIST=$(FIX_FLOW_DIR)/6_final.v SCAN_CHAINS=$(FIX_FLOW_DIR)/scan_chains.txt sh tests/cases/scan_structure_faults.sh
	$(MAKE) check-views-faults
	LEAKAGE_ADDED="$(SPARE_ADDED_CELLS)" sh tests/cases/leakage_faults.sh $(FIX_SWAP_DIR)/reports $(FIX_DIR)/reports/leakage_slow.tsv
	STAGE_MAKE="$(fix_make)" sh tests/cases/swap_equivalence_faults.sh $(FIX_SWAP_DIR)
	FINAL_DEF=$(FIX_DIR)/6_final.def SCAN_CHAINS=$(FIX_CHAINS) SC_LEF="$(SC_LEF)" MACRO_LEF="$(MACRO_LEF)" \
	  sh tests/cases/spare_faults.sh
	STAGE_MAKE="$(fix_make)" sh tests/cases/spare_equivalence_faults.sh $(FIX_DIR)
	FINAL_DEF=$(FIX_DIR)/6_final.def sh tests/cases/pin_file_faults.sh

# hand-off views against the layout
# The timing model check times the hand-off layout flat at each corner first.
# The output load is the neighbours' load of constraints/coriander_interfaces.sdc.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/checks
SUPPLY_PIN_LAYER = M9
PORT_LOAD = 10

.PHONY: check-views check-abstract-lef check-timing-model check-views-faults

check-views: check-abstract-lef check-timing-model check-integration-notes

check-abstract-lef:
	python3 $(CHECKS)/abstract_lef.py --lef $(VIEW_DIR)/$(DESIGN_NAME).lef --def $(HANDOFF_DEF) --tech-lef $(TECH_LEF) \
	  --cell-lef $(SC_LEF) $(MACRO_LEF) --supply-layer $(SUPPLY_PIN_LAYER)

check-timing-model: $(addprefix check-timing-model-,$(VIEW_CORNERS))

check-timing-model-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_CHECK_DIR)/port_timing_$*.tsv
	INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_SPEF) MODEL_SDC=$(VIEW_DIR)/$(DESIGN_NAME)_model.sdc MODEL_CORNER=$* \
	  MODEL_LIB_FILES="$(model_libs_$*)" PORT_LOAD=$(PORT_LOAD) OUTPUT_TABLE=$(HANDOFF_CHECK_DIR)/port_timing_$*.tsv \
	  $(route) $(SCRIPT_DIR)/port_timing.tcl > $(HANDOFF_CHECK_DIR)/port_timing_$*.log 2>&1 || tail -n 5 $(HANDOFF_CHECK_DIR)/port_timing_$*.log
	python3 $(CHECKS)/timing_model.py --lib $(VIEW_DIR)/$(DESIGN_NAME)_$*.lib --flat $(HANDOFF_CHECK_DIR)/port_timing_$*.tsv --corner $*

check-views-faults:
	HANDOFF_DEF=$(HANDOFF_DEF) VIEW_DIR=$(VIEW_DIR) sh tests/cases/abstract_lef_faults.sh
	VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) sh tests/cases/timing_model_faults.sh
	$(MAKE) check-integration-notes-faults

# equivalence of the final netlist and the RTL
equivalence-final: $(FINAL_NETLIST)
	$(check_final_equivalence)

# continuous integration
# The function checks of release 1.6 (with coverage and mutants), its flow
# at full size through detailed routing with the early sign-off of the
# placed design, equivalence of the final netlist, the floorplan and scan
# targets and the gate on slack and router violations, then the swap and
# spare stages with the same gate, the spare check, the held pins and the
# equivalence runs.
# Releases 1.0 to 1.4 build at commit e167506 and release 1.5 at 8c795e3.
CI_SIGNOFF_DIR = build/signoff-ci

.PHONY: ci ci-flow equivalence-final
ci: fix-function fix-ci-flow

ci-flow: final $(MACRO_POWER_LIB_FILES)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)
	$(MAKE) equivalence-final
	python3 checks/floorplan_targets.py --floorplan $(BUILD_DIR)/2_floorplan.def --placed $(PLACE_DEF) \
	  --config flow/config.mk --chains $(SCAN_CHAINS)
	python3 checks/flow_gate.py --log $(LOG_DIR)/6_final.log --stage final \
	  --drc $(REPORT_DIR)/route_drc.rpt --drc $(REPORT_DIR)/eco_drc.rpt
	sh tests/cases/flow_gate_faults.sh $(BUILD_DIR)

# bump sources for sign-off's drop analysis
# signoff/bumps.toml is generated here from the power grid and committed,
# since sign-off reads only committed configuration.
.PHONY: bumps
bumps: $(PDN_DB)
	INPUT_DB=$(PDN_DB) $(route) $(SCRIPT_DIR)/bumps.tcl 2>&1 | tee $(LOG_DIR)/bumps.log
	{ echo '# generated by make bumps (flow/scripts/bumps.tcl) from the power grid: the bump feed points'; \
	  cat $(BUILD_DIR)/bumps.toml; } > signoff/bumps.toml

# whole sign-off
# Release 1.6 is built from the checkout to GDS: the flow on the patched
# sources, the threshold-voltage swap and the spare stage. The sign-off
# command and the own checks run on its final layout, with the leakage
# report, the equivalence runs, the clock report, the hand-off views and
# their checks, and the final DEF against runs/def_checksums.txt.
# SIGNOFF_FLAGS passes --record or --release. Outside CI: it needs about an
# hour and up to 36 GB.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: fix-build $(MACRO_POWER_LIB_FILES)
	signoff run $(FIX_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) fix-checks
	$(MAKE) fix-leakage-report
	$(MAKE) fix-equivalence
	$(MAKE) clock-report
	$(MAKE) views
	$(MAKE) check-views
	$(MAKE) check-def-checksums
