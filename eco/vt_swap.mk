# release 1.2: leakage recovery by threshold-voltage swap on release 1.1's
# final database. The stage changes cell masters only; release 1.1's final
# database, DEF and netlist are its start and stay as they are.
SWAP_DIR = $(ROOT)/build/$(DESIGN_NAME)_leakage
# the layout that the stage starts from (release 1.5 names its own)
SWAP_INPUT_DIR = $(ECO_DIR)
SWAP_CONFIG = signoff/$(DESIGN_NAME)_leakage.toml
SWAP_TABLE = $(SWAP_DIR)/vt_table.tsv
SWAP_DB = $(SWAP_DIR)/5_5_swap.odb
SWAP_LIST = $(SWAP_DIR)/swapped.tsv
SWAP_FINAL_DB = $(SWAP_DIR)/6_final.odb
SWAP_FINAL_OUTPUTS = $(addprefix $(SWAP_DIR)/6_final.,def v spef)
SWAP_GDS = $(SWAP_DIR)/6_final.gds
SWAP_CHAINS = $(SWAP_DIR)/scan_chains.txt

# libraries
# The swap reaches RVT in every cell group that the design uses, so the
# stage, its finish and the views read all three flavours at each corner.
# Release 1.0 and 1.1 keep their own lists, so that they rebuild exactly.
swap_rvt_libs = $(foreach group,SIMPLE AO OA,$(KIT_DIR)/lib/asap7sc7p5t_$(group)_RVT_$(1).lib)
SWAP_SLOW_LIB_FILES = $(SLOW_LIB_FILES) $(call swap_rvt_libs,SS)
SWAP_FAST_LIB_FILES = $(FAST_LIB_FILES) $(call swap_rvt_libs,FF)
SWAP_TYPICAL_LIB_FILES = $(TYPICAL_LIB_FILES) $(call swap_rvt_libs,TT)

# policy (doc/layout.rst, Leakage recovery)
# Setup: release 1.1's sign-off WNS at SS, +18.4 ps, is the target. The
# guard band covers the gap between the stage's own extraction and
# sign-off's, measured on release 1.1 at 2.75 ps at most over the endpoints
# within 150 ps of zero (runs/14_leakage_swap.rst), and 2.25 ps for the
# drive of the swapped cells.
export SWAP_SETUP_TARGET_PS = 18.4
export SWAP_GUARD_PS = 5
# Hold: the routed repair's own margin at the fast corner.
export SWAP_HOLD_TARGET_PS = 3
# Each round swaps the cells whose worst slack clears the floor by its margin.
export SWAP_ROUND_MARGINS_PS = 200
export SWAP_GREEDY_PASSES = 2
# The synchronizers, reset synchronizers and their bypass cells, and the
# lockup latches keep their flavour, beside the clock network and every
# dont-touch cell, which the stage finds itself.
export SWAP_KEEP_PATTERNS = *_sync.* scan_lockup_*

.PHONY: leakage-table leakage-swap leakage-final leakage-gds leakage-build

leakage-table: $(SWAP_TABLE)

$(SWAP_TABLE): $(SWAP_SLOW_LIB_FILES) $(ROOT)/eco/vt_table.py
	mkdir -p $(@D)
	python3 $(ROOT)/eco/vt_table.py -o $@ $(SWAP_SLOW_LIB_FILES)

leakage-swap: $(SWAP_DB)

$(SWAP_DIR)/stamps/swap.sha: $(SWAP_INPUT_DIR)/6_final.odb $(SWAP_INPUT_DIR)/6_final.spef $(SWAP_TABLE) $(ROOT)/eco/vt_swap.tcl \
  $(SCRIPT_DIR)/timing.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SWAP_SLOW_LIB_FILES) $(SWAP_FAST_LIB_FILES) FORCE
	@$(call update_stamp,$(SWAP_SETUP_TARGET_PS) $(SWAP_GUARD_PS) $(SWAP_HOLD_TARGET_PS) $(SWAP_ROUND_MARGINS_PS) \
	  $(SWAP_GREEDY_PASSES) $(SWAP_KEEP_PATTERNS))

$(SWAP_DB): $(SWAP_DIR)/stamps/swap.sha
	mkdir -p $(SWAP_DIR)/logs $(SWAP_DIR)/reports
	INPUT_DB=$(SWAP_INPUT_DIR)/6_final.odb INPUT_SPEF=$(SWAP_INPUT_DIR)/6_final.spef OUTPUT_DB=$@ SWAP_TABLE=$(SWAP_TABLE) SWAP_LIST=$(SWAP_LIST) \
	  SWAP_SLOW_LIB_FILES="$(SWAP_SLOW_LIB_FILES)" SWAP_FAST_LIB_FILES="$(SWAP_FAST_LIB_FILES)" SCRIPT_DIR=$(SCRIPT_DIR) \
	  $(route) $(ROOT)/eco/vt_swap.tcl 2>&1 | tee $(SWAP_DIR)/logs/5_5_swap.log

$(SWAP_LIST): $(SWAP_DB)
	test -f $@

# the release's own finish, with every flavour's libraries
leakage-final: $(SWAP_FINAL_DB) $(SWAP_FINAL_OUTPUTS)

$(SWAP_DIR)/stamps/final.sha: $(SWAP_DB) $(SCRIPT_DIR)/final.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk FORCE
	@$(call update_stamp,)

$(SWAP_FINAL_DB): $(SWAP_DIR)/stamps/final.sha
	INPUT_DB=$(SWAP_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(SWAP_DIR)/6_final.def OUTPUT_VERILOG=$(SWAP_DIR)/6_final.v \
	  OUTPUT_SPEF=$(SWAP_DIR)/6_final.spef SCAN_CHAINS=$(SWAP_CHAINS) REPORT_DIR=$(SWAP_DIR)/reports \
	  SLOW_LIB_FILES="$(SWAP_SLOW_LIB_FILES)" FAST_LIB_FILES="$(SWAP_FAST_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/final.tcl 2>&1 | tee $(SWAP_DIR)/logs/6_final.log

$(SWAP_FINAL_OUTPUTS) $(SWAP_CHAINS): $(SWAP_FINAL_DB)
	test -f $@

# The GDS merge reads the layouts of all three flavours (GDS_FILES).
leakage-gds: $(SWAP_GDS)

$(SWAP_GDS): $(SWAP_DIR)/6_final.def $(SCRIPT_DIR)/gds.py
	$(PYTHON_EXE) $(SCRIPT_DIR)/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $(@:.gds=.part.gds) 2>&1 | tee $(SWAP_DIR)/logs/6_gds.log
	mv $(@:.gds=.part.gds) $@

leakage-build: leakage-final leakage-gds

# leakage of the standard cells at the slow and typical corners, release 1.1
# against 1.2, from the timer's power report on each final layout; the bound
# is half of release 1.1's at the slow corner. The tables need the kit's
# Liberty of both corners, which nothing else builds before them in a clean
# build.
LEAKAGE_CORNERS = slow typical
leakage_libs_slow = $(SWAP_SLOW_LIB_FILES)
leakage_libs_typical = $(SWAP_TYPICAL_LIB_FILES)
LEAKAGE_MAX_RATIO = 0.5
LEAKAGE_TABLES_BEFORE = $(foreach corner,$(LEAKAGE_CORNERS),$(SWAP_DIR)/reports/leakage_before_$(corner).tsv)
LEAKAGE_TABLES_AFTER = $(foreach corner,$(LEAKAGE_CORNERS),$(SWAP_DIR)/reports/leakage_after_$(corner).tsv)

.PHONY: leakage-report
leakage-report: $(LEAKAGE_TABLES_BEFORE) $(LEAKAGE_TABLES_AFTER)
	python3 $(ROOT)/checks/leakage.py --corner slow --max-ratio $(LEAKAGE_MAX_RATIO) \
	  --before $(foreach corner,$(LEAKAGE_CORNERS),$(corner)=$(SWAP_DIR)/reports/leakage_before_$(corner).tsv) \
	  --after $(foreach corner,$(LEAKAGE_CORNERS),$(corner)=$(SWAP_DIR)/reports/leakage_after_$(corner).tsv) \
	  | tee $(SWAP_DIR)/reports/leakage.txt

$(SWAP_DIR)/reports/leakage_before_%.tsv: $(SWAP_INPUT_DIR)/6_final.odb $(SWAP_INPUT_DIR)/6_final.spef $(SCRIPT_DIR)/leakage.tcl \
  $(SWAP_SLOW_LIB_FILES) $(SWAP_TYPICAL_LIB_FILES)
	mkdir -p $(@D) $(SWAP_DIR)/logs
	INPUT_DB=$(SWAP_INPUT_DIR)/6_final.odb INPUT_SPEF=$(SWAP_INPUT_DIR)/6_final.spef LEAKAGE_LIB_FILES="$(leakage_libs_$*)" LEAKAGE_CORNER=$* \
	  OUTPUT_TABLE=$@ $(route) $(SCRIPT_DIR)/leakage.tcl > $(SWAP_DIR)/logs/leakage_before_$*.log 2>&1 || \
	  { tail -n 5 $(SWAP_DIR)/logs/leakage_before_$*.log; exit 1; }

$(SWAP_DIR)/reports/leakage_after_%.tsv: $(SWAP_FINAL_DB) $(SWAP_DIR)/6_final.spef $(SCRIPT_DIR)/leakage.tcl \
  $(SWAP_SLOW_LIB_FILES) $(SWAP_TYPICAL_LIB_FILES)
	mkdir -p $(@D) $(SWAP_DIR)/logs
	INPUT_DB=$(SWAP_FINAL_DB) INPUT_SPEF=$(SWAP_DIR)/6_final.spef LEAKAGE_LIB_FILES="$(leakage_libs_$*)" LEAKAGE_CORNER=$* \
	  OUTPUT_TABLE=$@ $(route) $(SCRIPT_DIR)/leakage.tcl > $(SWAP_DIR)/logs/leakage_after_$*.log 2>&1 || \
	  { tail -n 5 $(SWAP_DIR)/logs/leakage_after_$*.log; exit 1; }

# own checks on the 1.2 netlist and DEF, with the models of all three flavours
.PHONY: leakage-checks
leakage-checks: eco-sources
	$(MAKE) checks FINAL_NETLIST=$(SWAP_DIR)/6_final.v FINAL_DEF=$(SWAP_DIR)/6_final.def SCAN_CHAINS=$(SWAP_CHAINS) \
	  CHECK_DIR=$(SWAP_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" SLOW_LIB_FILES="$(SWAP_SLOW_LIB_FILES)"

# The 1.2 final netlist against the 1.1 final netlist, register by register.
SWAP_EQUIVALENCE_DIR = $(shell realpath -m $(SWAP_DIR))/equivalence

.PHONY: leakage-equivalence
leakage-equivalence: $(SWAP_DIR)/6_final.v $(SWAP_INPUT_DIR)/6_final.v
	$(call check_swap_equivalence,$(SWAP_INPUT_DIR)/6_final.v,$(SWAP_DIR)/6_final.v,$(SWAP_EQUIVALENCE_DIR))

# the swap's function checks, as CI runs them: the design is release 1.1's,
# whose bench CI runs under eco-function
.PHONY: leakage-function
leakage-function: eco-sources
	signoff run $(SWAP_CONFIG) --only lock,design --out build/signoff-ci-leakage

# the swap stage in CI: to its final stage, then the gate on slack and on
# router violations (the swap routes nothing, so these are release 1.1's)
.PHONY: leakage-ci-flow
leakage-ci-flow: leakage-final
	python3 checks/flow_gate.py --log $(SWAP_DIR)/logs/5_5_swap.log --stage swap_end \
	  --drc $(ECO_DIR)/reports/eco_drc.rpt --drc $(ECO_DIR)/reports/eco_routed_drc.rpt
	python3 checks/flow_gate.py --log $(SWAP_DIR)/logs/6_final.log --stage final \
	  --drc $(ECO_DIR)/reports/eco_drc.rpt --drc $(ECO_DIR)/reports/eco_routed_drc.rpt
	$(MAKE) leakage-equivalence

# the same run on another candidate netlist, for the planted fault of
# tests/cases/swap_equivalence_faults.sh
.PHONY: leakage-equivalence-of
leakage-equivalence-of:
	test -f "$(CANDIDATE)" && test -n "$(EQUIVALENCE_FOLDER)"
	$(call check_swap_equivalence,$(SWAP_INPUT_DIR)/6_final.v,$(CANDIDATE),$(EQUIVALENCE_FOLDER))

# The guard band's measurement: the stage's own setup slack on release 1.1's
# final layout against sign-off's, endpoint by endpoint. GAP_SIGNOFF names
# the timing folder of a sign-off run of the ECO's configuration.
GAP_SIGNOFF ?= build/signoff/coriander-eco/timing

.PHONY: leakage-guard
leakage-guard: $(ECO_FINAL_DB) $(ECO_DIR)/6_final.spef
	mkdir -p $(SWAP_DIR)/reports $(SWAP_DIR)/logs
	python3 $(ROOT)/flow/slack_gap.py --signoff $(GAP_SIGNOFF) --endpoints $(SWAP_DIR)/reports/gap_endpoints.txt
	INPUT_DB=$(ECO_FINAL_DB) INPUT_SPEF=$(ECO_DIR)/6_final.spef ENDPOINTS=$(SWAP_DIR)/reports/gap_endpoints.txt \
	  OUTPUT_TABLE=$(SWAP_DIR)/reports/gap_stage.tsv SLOW_LIB_FILES="$(SWAP_SLOW_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/endpoint_slack.tcl > $(SWAP_DIR)/logs/gap.log 2>&1 || { tail -n 5 $(SWAP_DIR)/logs/gap.log; exit 1; }
	python3 $(ROOT)/flow/slack_gap.py --signoff $(GAP_SIGNOFF) --stage $(SWAP_DIR)/reports/gap_stage.tsv \
	  | tee $(SWAP_DIR)/reports/gap.txt

# maps of the cells' flavours on the 1.1 and 1.2 final layouts, for the
# README (generated, committed with their generator flow/vt_map.py)
.PHONY: vt-map
vt-map: $(ECO_DIR)/6_final.def $(SWAP_DIR)/6_final.def $(ROOT)/flow/vt_map.py
	python3 $(ROOT)/flow/vt_map.py --def $(ECO_DIR)/6_final.def --lef $(SC_LEF) $(MACRO_LEF) -o $(ROOT)/runs/vt_map_1_1.png
	python3 $(ROOT)/flow/vt_map.py --def $(SWAP_DIR)/6_final.def --lef $(SC_LEF) $(MACRO_LEF) -o $(ROOT)/runs/vt_map_1_2.png
