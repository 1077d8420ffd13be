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
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

.PHONY: all synth floorplan pdn place picture model bench early early-netlist equivalence macro-views clean FORCE

all: place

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

$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) $(SCRIPT_DIR)/floorplan.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk $(LIB_FILES) FORCE
	@$(call update_stamp,)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	INPUT_NETLIST=$(SYNTH_NETLIST) OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/2_floorplan.def \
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
