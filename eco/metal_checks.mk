# release 1.4: the own checks of the metal-only ECO (spare cells, equivalence)

METAL_CHECK_DIR = $(METAL_DIR)/checks

# The checks read the build as it stands and fail on a missing file. They
# name no build output as a prerequisite, so a check never starts the layout.
.PHONY: metal-check-spares metal-checks metal-equivalence metal-equivalence-of metal-check-faults

# spare groups on the 1.4 DEF
# The used spares must be wired as the edit list says, the unused ones as
# release 1.3 left them. The distance to a full group is reported only.
metal-check-spares:
	mkdir -p $(METAL_DIR)/reports
	python3 $(ROOT)/checks/spare_cells.py --def $(METAL_DIR)/6_final.def --chains $(METAL_CHAINS) --edits $(METAL_EDITS) \
	  --lef $(SC_LEF) $(MACRO_LEF) --group "$(SPARE_GROUP)" --tie "$(SPARE_TIE)" --distance $(SPARE_DISTANCE_UM) \
	  --spread $(SPARE_SPREAD_UM) | tee $(METAL_DIR)/reports/spare_cells.txt

# own checks on the 1.4 netlist and DEF, then the spare groups
# The used spare flops are registers now, so they are given back to the
# chains with a ! pattern, read from the edit list.
metal-checks: metal-sources
	test -f $(METAL_EDITS)
	$(MAKE) checks FINAL_NETLIST=$(METAL_DIR)/6_final.v FINAL_DEF=$(METAL_DIR)/6_final.def SCAN_CHAINS=$(METAL_CHAINS) \
	  CHECK_DIR=$(METAL_CHECK_DIR) RTL_FILES="$(METAL_RTL_FILES)" SLOW_LIB_FILES="$(METAL_SLOW_LIB_FILES)" \
	  SPARE_FLOPS="spare_x*_flop $$(awk '$$1 == "spare" && $$3 == "flop" {printf " !%s", $$2}' $(METAL_EDITS))"
	$(MAKE) metal-check-spares

# The 1.4 final netlist with the new register held at 0 against the 1.3
# final netlist, registers paired, in functional mode.
# Both copies lose their unused spares and tie nets as in spare-equivalence.
# The 1.4 copy keeps the spares that the edit list names as used, and any
# other spare wired into the logic stops it. The used spare flop is taken
# out and its QN net tied to 1'b1, so the register reads 0 by construction.
# METAL_HOLD=1 holds it at 1 instead, for the fault test.
METAL_EQUIVALENCE_DIR = $(shell realpath -m $(METAL_DIR))/equivalence
METAL_HOLD = 0

define metal_equivalence
	test -f $(1) && test -f $(2) && test -n "$(3)"
	rm -rf $(3)
	mkdir -p $(3)/in
	python3 $(ROOT)/flow/strip_spares.py $(SPARE_DIR)/6_final.v -o $(3)/in/release_1_3.v
	python3 $(ROOT)/flow/strip_spares.py $(1) --edits $(2) --hold $(METAL_HOLD) -o $(3)/in/release_1_4.v
	$(call check_metal_equivalence,$(3)/in/release_1_3.v,$(3)/in/release_1_4.v,$(3))
endef

metal-equivalence:
	$(call metal_equivalence,$(METAL_DIR)/6_final.v,$(METAL_EDITS),$(METAL_EQUIVALENCE_DIR))

# the same run on another candidate netlist or edit list, for
# tests/cases/metal_equivalence_faults.sh
metal-equivalence-of:
	$(call metal_equivalence,$(CANDIDATE),$(or $(EDITS),$(METAL_EDITS)),$(EQUIVALENCE_FOLDER))

# each own check of release 1.4 seen to fail on planted faults
metal-check-faults:
	FINAL_DEF=$(METAL_DIR)/6_final.def FINAL_NETLIST=$(METAL_DIR)/6_final.v SCAN_CHAINS=$(METAL_CHAINS) METAL_EDITS=$(METAL_EDITS) \
	  SC_LEF="$(SC_LEF)" MACRO_LEF="$(MACRO_LEF)" CELL_LIB_FILES="$(filter $(KIT_DIR)/%,$(METAL_SLOW_LIB_FILES))" \
	  sh tests/cases/metal_spare_faults.sh
	sh tests/cases/metal_equivalence_faults.sh build
