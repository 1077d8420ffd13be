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
