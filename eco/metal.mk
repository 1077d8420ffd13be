# release 1.4: the allocation disable bit, as a metal-only ECO through the
# spare cells of release 1.3. The patches in eco/metal apply after release
# 1.1's to copies of rtl/ and tb/, so that 1.0 to 1.3 still rebuild exactly.
METAL_DIR = $(ROOT)/build/$(DESIGN_NAME)_metal
METAL_SRC = $(METAL_DIR)/src
METAL_CONFIG = signoff/$(DESIGN_NAME)_metal.toml
METAL_PATCHES = $(sort $(wildcard $(ROOT)/eco/metal/*.patch))
METAL_RTL_FILES = $(METAL_SRC)/rtl/cvp_pkg.sv $(filter-out $(METAL_SRC)/rtl/cvp_pkg.sv,$(patsubst $(ROOT)/rtl/%,$(METAL_SRC)/rtl/%,$(sort $(wildcard $(ROOT)/rtl/*.sv))))
METAL_SYNTH_NETLIST = $(METAL_DIR)/1_synth.v
METAL_SYNTH_STAGES = $(METAL_DIR)/1_synth_stages

.PHONY: metal-sources metal-synth metal-function

metal-sources: $(METAL_DIR)/stamps/sources.sha

$(METAL_DIR)/stamps/sources.sha: $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/tb/*.sv) $(wildcard $(ROOT)/tb/cells/*.sv) \
  $(ECO_PATCHES) $(METAL_PATCHES) FORCE
	@$(call update_stamp,)
	@if [ $@ -nt $(METAL_SRC)/.done ] || [ ! -e $(METAL_SRC)/.done ]; then \
	  rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && cp -r $(ROOT)/rtl $(ROOT)/tb $(METAL_SRC)/ && \
	  for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done && \
	  touch $(METAL_SRC)/.done && echo "metal: sources patched in $(METAL_SRC)"; fi

# synthesis of the 1.4 RTL on its own, the ECO's reference netlist
metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_DIR)/stamps/synth.sha: $(METAL_DIR)/stamps/sources.sha $(SDC_SOURCES) $(SYNTH_SCRIPT) $(SYNTH_LIB_FILES) FORCE
	@mkdir -p $(@D) && { sha256sum $(METAL_RTL_FILES) $(filter-out FORCE $<,$^) && echo '$(SYNTH_DONT_USE) $(SYNTH_EFFORT)'; } > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SYNTH_NETLIST): $(METAL_DIR)/stamps/synth.sha
	mkdir -p $(METAL_DIR)/logs
	rm -rf $(METAL_SYNTH_STAGES)
	RTL_FILES="$(METAL_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(METAL_SYNTH_STAGES) \
	  $(synthesize) 2>&1 | tee $(METAL_DIR)/logs/1_synth.log

# the 1.4 configuration's function checks, as CI runs them
metal-function: metal-sources
	signoff run $(METAL_CONFIG) --only lock,design,bench --out build/signoff-ci-metal

# the edit list: the difference of the 1.4 netlist from 1.3's final one,
# mapped onto the spare cells of 1.3 (doc/layout.rst, Allocation disable by metal ECO)
METAL_SLOW_LIB_FILES = $(SPARE_SLOW_LIB_FILES)
METAL_FAST_LIB_FILES = $(SPARE_FAST_LIB_FILES)
METAL_EDITS = $(METAL_DIR)/edits.txt
export METAL_REACH_UM = 100

.PHONY: metal-edits metal-layout metal-final metal-gds metal-build

metal-edits: $(METAL_EDITS)

$(METAL_DIR)/stamps/edits.sha: $(METAL_SYNTH_NETLIST) $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.def $(SPARE_CHAINS) \
  $(ROOT)/eco/metal_edits.py $(ROOT)/eco/cones.py $(METAL_SLOW_LIB_FILES) FORCE
	@$(call update_stamp,$(METAL_REACH_UM))

$(METAL_EDITS): $(METAL_DIR)/stamps/edits.sha
	mkdir -p $(METAL_DIR)/logs
	python3 $(ROOT)/eco/metal_edits.py --old $(SPARE_DIR)/6_final.v --new $(METAL_SYNTH_NETLIST) --def $(SPARE_DIR)/6_final.def \
	  --sites $(SPARE_DIR)/spare_sites.txt --chains $(SPARE_CHAINS) --liberty $(METAL_SLOW_LIB_FILES) --reach $(METAL_REACH_UM) \
	  -o $@.new 2>&1 | tee $(METAL_DIR)/logs/edits.log
	mv $@.new $@

# the stage on 1.3's final database: the list applied, the changed nets routed
metal-layout: $(METAL_DIR)/5_7_metal.odb

$(METAL_DIR)/stamps/metal.sha: $(METAL_EDITS) $(SPARE_FINAL_DB) $(SPARE_DIR)/6_final.spef $(ROOT)/eco/metal.tcl \
  $(SCRIPT_DIR)/timing.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk $(METAL_SLOW_LIB_FILES) $(METAL_FAST_LIB_FILES) FORCE
	@$(call update_stamp,)

$(METAL_DIR)/5_7_metal.odb: $(METAL_DIR)/stamps/metal.sha
	mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	INPUT_DB=$(SPARE_FINAL_DB) INPUT_SPEF=$(SPARE_DIR)/6_final.spef OUTPUT_DB=$@ OUTPUT_SPEF=$(METAL_DIR)/5_7_metal.spef \
	  METAL_EDITS=$(METAL_EDITS) REPORT_DIR=$(METAL_DIR)/reports SCRIPT_DIR=$(SCRIPT_DIR) \
	  METAL_SLOW_LIB_FILES="$(METAL_SLOW_LIB_FILES)" METAL_FAST_LIB_FILES="$(METAL_FAST_LIB_FILES)" \
	  $(route) $(ROOT)/eco/metal.tcl 2>&1 | tee $(METAL_DIR)/logs/5_7_metal.log

# the release's own finish
METAL_FINAL_DB = $(METAL_DIR)/6_final.odb
METAL_FINAL_OUTPUTS = $(addprefix $(METAL_DIR)/6_final.,def v spef)
METAL_CHAINS = $(METAL_DIR)/scan_chains.txt
METAL_GDS = $(METAL_DIR)/6_final.gds

metal-final: $(METAL_FINAL_DB) $(METAL_FINAL_OUTPUTS)

$(METAL_DIR)/stamps/final.sha: $(METAL_DIR)/5_7_metal.odb $(SCRIPT_DIR)/final.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk FORCE
	@$(call update_stamp,)

$(METAL_FINAL_DB): $(METAL_DIR)/stamps/final.sha
	INPUT_DB=$(METAL_DIR)/5_7_metal.odb OUTPUT_DB=$@ OUTPUT_DEF=$(METAL_DIR)/6_final.def OUTPUT_VERILOG=$(METAL_DIR)/6_final.v \
	  OUTPUT_SPEF=$(METAL_DIR)/6_final.spef SCAN_CHAINS=$(METAL_CHAINS) REPORT_DIR=$(METAL_DIR)/reports \
	  SLOW_LIB_FILES="$(METAL_SLOW_LIB_FILES)" FAST_LIB_FILES="$(METAL_FAST_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/final.tcl 2>&1 | tee $(METAL_DIR)/logs/6_final.log

$(METAL_FINAL_OUTPUTS) $(METAL_CHAINS): $(METAL_FINAL_DB)
	test -f $@

metal-gds: $(METAL_GDS)

$(METAL_GDS): $(METAL_DIR)/6_final.def $(SCRIPT_DIR)/gds.py
	$(PYTHON_EXE) $(SCRIPT_DIR)/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $(@:.gds=.part.gds) 2>&1 | tee $(METAL_DIR)/logs/6_gds.log
	mv $(@:.gds=.part.gds) $@

metal-build: metal-final metal-gds

# own checks on the 1.4 netlist and DEF are in eco/metal_checks.mk

# leakage of the standard cells of release 1.4 against 1.1, under the same
# bound as releases 1.2 and 1.3; the stage adds no cell, so the cells added
# since 1.1 are 1.3's
METAL_LEAKAGE_TABLES = $(foreach corner,$(LEAKAGE_CORNERS),$(METAL_DIR)/reports/leakage_$(corner).tsv)

.PHONY: metal-leakage-report
leakage-report: metal-leakage-report
metal-leakage-report: $(LEAKAGE_TABLES_BEFORE) $(METAL_LEAKAGE_TABLES)
	python3 $(ROOT)/checks/leakage.py --corner slow --max-ratio $(LEAKAGE_MAX_RATIO) --added $(foreach pattern,$(SPARE_ADDED_CELLS),'$(pattern)') \
	  --before $(foreach corner,$(LEAKAGE_CORNERS),$(corner)=$(SWAP_DIR)/reports/leakage_before_$(corner).tsv) \
	  --after $(foreach corner,$(LEAKAGE_CORNERS),$(corner)=$(METAL_DIR)/reports/leakage_$(corner).tsv) \
	  | tee $(METAL_DIR)/reports/leakage.txt

$(METAL_DIR)/reports/leakage_%.tsv: $(METAL_FINAL_DB) $(METAL_DIR)/6_final.spef $(SCRIPT_DIR)/leakage.tcl \
  $(METAL_SLOW_LIB_FILES) $(SPARE_TYPICAL_LIB_FILES)
	mkdir -p $(@D) $(METAL_DIR)/logs
	INPUT_DB=$(METAL_FINAL_DB) INPUT_SPEF=$(METAL_DIR)/6_final.spef LEAKAGE_LIB_FILES="$(leakage_libs_$*)" LEAKAGE_CORNER=$* \
	  OUTPUT_TABLE=$@ $(route) $(SCRIPT_DIR)/leakage.tcl > $(METAL_DIR)/logs/leakage_$*.log 2>&1 || \
	  { tail -n 5 $(METAL_DIR)/logs/leakage_$*.log; exit 1; }

# routing margin before and after the stage
.PHONY: metal-routing-margin
metal-routing-margin: $(SPARE_FINAL_DB) $(METAL_FINAL_DB) $(SCRIPT_DIR)/routing_margin.tcl
	mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/logs
	INPUT_DB=$(SPARE_FINAL_DB) OUTPUT_REPORT=$(METAL_DIR)/reports/margin_1_3.rpt SLOW_LIB_FILES="$(METAL_SLOW_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/routing_margin.tcl > $(METAL_DIR)/logs/margin_1_3.log 2>&1
	INPUT_DB=$(METAL_FINAL_DB) OUTPUT_REPORT=$(METAL_DIR)/reports/margin_1_4.rpt SLOW_LIB_FILES="$(METAL_SLOW_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/routing_margin.tcl > $(METAL_DIR)/logs/margin_1_4.log 2>&1
	for release in 1_3 1_4; do echo "release $$release: $$(grep -c '^violation type' $(METAL_DIR)/reports/margin_$$release.rpt) gcell edges over the reserve"; \
	  sed -n '/Final congestion report/,/Routed nets/p' $(METAL_DIR)/logs/margin_$$release.log; done | tee $(METAL_DIR)/reports/margin.txt

# the stage in CI: the edit list, the stage to its final database, then the
# gate on slack and router violations, the spare check and the equivalence run
.PHONY: metal-ci-flow
metal-ci-flow: metal-final
	python3 checks/flow_gate.py --log $(METAL_DIR)/logs/5_7_metal.log --stage metal_end --drc $(METAL_DIR)/reports/metal_drc.rpt
	python3 checks/flow_gate.py --log $(METAL_DIR)/logs/6_final.log --stage final --drc $(METAL_DIR)/reports/metal_drc.rpt
	$(MAKE) metal-check-spares
	$(MAKE) metal-equivalence

# slack of the paths through every net that the edit list changes, before
# (1.3) and after (1.4), at SS and FF on the flow's extraction; clock nets
# are left to the clock report
METAL_TOUCHED = $(METAL_DIR)/reports/touched_paths.tsv

.PHONY: metal-touched-paths
metal-touched-paths: $(METAL_EDITS) $(SPARE_FINAL_DB) $(METAL_FINAL_DB) $(SCRIPT_DIR)/touched_paths.tcl
	mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/logs
	awk '$$1 == "pin" {print $$5; if ($$4 != "-") print $$4}' $(METAL_EDITS) | grep -v '^clknet_' | sort -u > $(METAL_DIR)/reports/touched_nets.txt
	for release in spare metal; do for corner in slow fast; do \
	  INPUT_DB=$(ROOT)/build/$(DESIGN_NAME)_$$release/6_final.odb INPUT_SPEF=$(ROOT)/build/$(DESIGN_NAME)_$$release/6_final.spef \
	  TOUCHED_LIB_FILES="$$(if [ $$corner = slow ]; then echo $(METAL_SLOW_LIB_FILES); else echo $(METAL_FAST_LIB_FILES); fi)" \
	  TOUCHED_NETS=$(METAL_DIR)/reports/touched_nets.txt OUTPUT_TABLE=$(METAL_DIR)/reports/touched_$${release}_$$corner.tsv \
	  $(route) $(SCRIPT_DIR)/touched_paths.tcl > $(METAL_DIR)/logs/touched_$${release}_$$corner.log 2>&1 || exit 1; done; done
	{ printf '# net\tsetup_ss_1_3\tsetup_ss_1_4\thold_ss_1_3\thold_ss_1_4\tsetup_ff_1_3\tsetup_ff_1_4\thold_ff_1_3\thold_ff_1_4\n'; \
	  paste $(METAL_DIR)/reports/touched_spare_slow.tsv $(METAL_DIR)/reports/touched_metal_slow.tsv \
	    $(METAL_DIR)/reports/touched_spare_fast.tsv $(METAL_DIR)/reports/touched_metal_fast.tsv | \
	  awk -F'\t' '!/^#/ {print $$1 "\t" $$3 "\t" $$7 "\t" $$4 "\t" $$8 "\t" $$11 "\t" $$15 "\t" $$12 "\t" $$16}'; } | tee $(METAL_TOUCHED)

# the clock report names the new register (the spare flop that it is)
CLOCK_REGISTERS = spare_x394_y016_flop

# sign-off's slack at the register inputs that the edit list moves, and at
# core_rdata[14], whose inverter the read-back now drives, before and after
metal-touched-endpoints:
	python3 $(ROOT)/flow/touched_endpoints.py --edits $(METAL_EDITS) --before build/signoff/$(DESIGN_NAME)-spare/timing \
	  --after build/signoff/$(DESIGN_NAME)-metal/timing --extra 'reg_port.core_rdata[14]$$_DFFE_PP_/D' \
	  | tee $(METAL_DIR)/reports/touched_endpoints.tsv
