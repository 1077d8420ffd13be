# release 1.1: component disable bits, as an ECO on release 1.0's layout
# The patches apply to copies of rtl/ and tb/, which stay as release 1.0
# left them, so that the 1.0 database still rebuilds exactly.
ECO_DIR = $(ROOT)/build/$(DESIGN_NAME)_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard $(ROOT)/eco/*.patch)
ECO_RTL_FILES = $(ECO_SRC)/rtl/cvp_pkg.sv $(filter-out $(ECO_SRC)/rtl/cvp_pkg.sv,$(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard $(ROOT)/rtl/*.sv))))
ECO_SYNTH_NETLIST = $(ECO_DIR)/1_synth.v
ECO_SYNTH_STAGES = $(ECO_DIR)/1_synth_stages
ECO_CONFIG = signoff/$(DESIGN_NAME)_eco.toml

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_DIR)/stamps/sources.sha

$(ECO_DIR)/stamps/sources.sha: $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/tb/*.sv) $(wildcard $(ROOT)/tb/cells/*.sv) $(ECO_PATCHES) FORCE
	@$(call update_stamp,)
	@if [ $@ -nt $(ECO_SRC)/.done ] || [ ! -e $(ECO_SRC)/.done ]; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done && \
	  touch $(ECO_SRC)/.done && echo "eco: sources patched in $(ECO_SRC)"; fi

# synthesis of the patched RTL, the ECO's reference netlist
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_DIR)/stamps/synth.sha: $(ECO_DIR)/stamps/sources.sha $(SDC_SOURCES) $(SYNTH_SCRIPT) $(SYNTH_LIB_FILES) FORCE
	@$(call update_stamp,$(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/stamps/synth.sha
	mkdir -p $(ECO_DIR)/logs
	rm -rf $(ECO_SYNTH_STAGES)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_SYNTH_STAGES) \
	  $(synthesize) 2>&1 | tee $(ECO_DIR)/logs/1_synth.log

# the patch: cones of the changed registers, against the release netlist
ECO_PATCH = $(ECO_DIR)/patch.dict

eco-patch: $(ECO_PATCH)

$(ECO_DIR)/stamps/patch.sha: $(ECO_SYNTH_NETLIST) $(BUILD_DIR)/6_final.v $(ROOT)/eco/cones.py $(SLOW_LIB_FILES) FORCE
	@$(call update_stamp,)

$(ECO_PATCH): $(ECO_DIR)/stamps/patch.sha
	python3 $(ROOT)/eco/cones.py --old $(BUILD_DIR)/6_final.v --new $(ECO_SYNTH_NETLIST) --liberty $(SLOW_LIB_FILES) \
	  --inserted-outputs scan_out -o $@ 2>&1 | tee $(ECO_DIR)/logs/patch.log

# the ECO on release 1.0's final database, then the release's own finish
ECO_LAYOUT_DB = $(ECO_DIR)/5_4_eco.odb
ECO_FINAL_DB = $(ECO_DIR)/6_final.odb
ECO_FINAL_OUTPUTS = $(addprefix $(ECO_DIR)/6_final.,def v spef)
ECO_GDS = $(ECO_DIR)/6_final.gds
ECO_CHAINS = $(ECO_DIR)/scan_chains.txt

.PHONY: eco-layout eco-final eco-gds eco-build
eco-build: eco-final eco-gds

eco-layout: $(ECO_LAYOUT_DB)

$(ECO_DIR)/stamps/layout.sha: $(ECO_PATCH) $(FINAL_DB) $(ROOT)/eco/eco.tcl $(SCRIPT_DIR)/timing.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk \
  $(SLOW_LIB_FILES) $(FAST_LIB_FILES) FORCE
	@$(call update_stamp,)

$(ECO_LAYOUT_DB): $(ECO_DIR)/stamps/layout.sha
	mkdir -p $(ECO_DIR)/reports
	INPUT_DB=$(FINAL_DB) ECO_PATCH=$(ECO_PATCH) OUTPUT_DB=$@ OUTPUT_SPEF=$(ECO_DIR)/5_4_eco.spef \
	  REPORT_DIR=$(ECO_DIR)/reports SCRIPT_DIR=$(SCRIPT_DIR) \
	  $(route) $(ROOT)/eco/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/5_4_eco.log

eco-final: $(ECO_FINAL_DB) $(ECO_FINAL_OUTPUTS)

$(ECO_DIR)/stamps/final.sha: $(ECO_LAYOUT_DB) $(SCRIPT_DIR)/final.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk FORCE
	@$(call update_stamp,)

$(ECO_FINAL_DB): $(ECO_DIR)/stamps/final.sha
	INPUT_DB=$(ECO_LAYOUT_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_DIR)/6_final.def OUTPUT_VERILOG=$(ECO_DIR)/6_final.v \
	  OUTPUT_SPEF=$(ECO_DIR)/6_final.spef SCAN_CHAINS=$(ECO_CHAINS) REPORT_DIR=$(ECO_DIR)/reports \
	  $(route) $(SCRIPT_DIR)/final.tcl 2>&1 | tee $(ECO_DIR)/logs/6_final.log

$(ECO_FINAL_OUTPUTS) $(ECO_CHAINS): $(ECO_FINAL_DB)
	test -f $@

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DIR)/6_final.def $(SCRIPT_DIR)/gds.py
	$(PYTHON_EXE) $(SCRIPT_DIR)/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $(@:.gds=.part.gds) 2>&1 | tee $(ECO_DIR)/logs/6_gds.log
	mv $(@:.gds=.part.gds) $@

# own checks on the ECO's netlist and DEF, and on the patched RTL
.PHONY: eco-checks
eco-checks: eco-sources
	$(MAKE) checks FINAL_NETLIST=$(ECO_DIR)/6_final.v FINAL_DEF=$(ECO_DIR)/6_final.def SCAN_CHAINS=$(ECO_CHAINS) \
	  CHECK_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)"
