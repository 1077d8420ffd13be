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
