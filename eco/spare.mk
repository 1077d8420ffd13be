# release 1.3: spare cells and the clock leaf of three registers, as an ECO
# on release 1.2's final database. Release 1.2's database, DEF and netlist
# are its start and stay as they are.
SPARE_DIR = $(ROOT)/build/$(DESIGN_NAME)_spare
SPARE_CONFIG = signoff/$(DESIGN_NAME)_spare.toml
SPARE_DB = $(SPARE_DIR)/5_6_spare.odb
SPARE_FINAL_DB = $(SPARE_DIR)/6_final.odb
SPARE_FINAL_OUTPUTS = $(addprefix $(SPARE_DIR)/6_final.,def v spef)
SPARE_GDS = $(SPARE_DIR)/6_final.gds
SPARE_CHAINS = $(SPARE_DIR)/scan_chains.txt

# The spares are LVT, which the 1.2 libraries hold already.
SPARE_SLOW_LIB_FILES = $(SWAP_SLOW_LIB_FILES)
SPARE_FAST_LIB_FILES = $(SWAP_FAST_LIB_FILES)
SPARE_TYPICAL_LIB_FILES = $(SWAP_TYPICAL_LIB_FILES)

# spare plan (doc/layout.rst, Spare cells)
# One group holds a cell of each function and the tie cell that holds all
# their inputs low. Every logic cell lies within the distance of a group.
export SPARE_GROUP = inv=INVx1 buf=BUFx2 nand2=NAND2x1 nor2=NOR2x1 and2=AND2x2 or2=OR2x2 xor2=XOR2x2 ao22=AO22x1 oa22=OA22x2 flop=SDFHx1
export SPARE_TIE = tie=TIELOx1
export SPARE_VT = L
export SPARE_DISTANCE_UM = 35
export SPARE_PITCH_UM = 31
export SPARE_SPREAD_UM = 6
# placement keep-outs
export SPARE_HALO_UM = 1
export SPARE_PIN_BAND_UM = 2
export SPARE_EDGE_UM = 1
export SPARE_STRAP_LAYER = M5
export SPARE_STRAP_CLEARANCE_UM = 0.054
export SPARE_PIN_ACCESS_UM = 0.018

# clock repair
# The three disable-bit registers that release 1.1 hung on a leaf with clock
# gates. Setup and hold repair add buffers only, for the paths that the move
# changes, to release 1.1's setup target plus the guard band of release 1.2.
export SPARE_MOVE_REGISTERS = g_bank[0].bank.disabled[0] g_bank[0].bank.disabled[1] g_bank[0].bank.disabled[5]
export SPARE_SETUP_MARGIN_PS = 23.4
export SPARE_HOLD_MARGIN_PS = 3
export SPARE_MEND_BUFFER = BUFx6f
export SPARE_MEND_ROUNDS = 6
export SPARE_MEND_MIN_LOAD_FF = 4

.PHONY: spare-layout spare-final spare-gds spare-build

spare-layout: $(SPARE_DB)

$(SPARE_DIR)/stamps/spare.sha: $(SWAP_FINAL_DB) $(SWAP_DIR)/6_final.spef $(ROOT)/eco/spare.tcl $(ROOT)/eco/spare_sites.py \
  $(SCRIPT_DIR)/timing.tcl $(SDC_SOURCES) $(ROOT)/flow/config.mk $(SPARE_SLOW_LIB_FILES) $(SPARE_FAST_LIB_FILES) FORCE
	@$(call update_stamp,$(SPARE_GROUP) $(SPARE_TIE) $(SPARE_VT) $(SPARE_DISTANCE_UM) $(SPARE_PITCH_UM) $(SPARE_SPREAD_UM) \
	  $(SPARE_HALO_UM) $(SPARE_PIN_BAND_UM) $(SPARE_EDGE_UM) $(SPARE_STRAP_LAYER) $(SPARE_STRAP_CLEARANCE_UM) $(SPARE_PIN_ACCESS_UM) \
	  $(SPARE_MOVE_REGISTERS) $(SPARE_SETUP_MARGIN_PS) $(SPARE_HOLD_MARGIN_PS) $(SPARE_MEND_BUFFER) $(SPARE_MEND_ROUNDS) $(SPARE_MEND_MIN_LOAD_FF))

$(SPARE_DB): $(SPARE_DIR)/stamps/spare.sha
	mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	INPUT_DB=$(SWAP_FINAL_DB) INPUT_SPEF=$(SWAP_DIR)/6_final.spef OUTPUT_DB=$@ OUTPUT_SPEF=$(SPARE_DIR)/5_6_spare.spef \
	  SPARE_DIR=$(SPARE_DIR) REPORT_DIR=$(SPARE_DIR)/reports SPARE_SITES=$(ROOT)/eco/spare_sites.py \
	  SPARE_SLOW_LIB_FILES="$(SPARE_SLOW_LIB_FILES)" SPARE_FAST_LIB_FILES="$(SPARE_FAST_LIB_FILES)" SCRIPT_DIR=$(SCRIPT_DIR) \
	  $(route) $(ROOT)/eco/spare.tcl 2>&1 | tee $(SPARE_DIR)/logs/5_6_spare.log

# the release's own finish
spare-final: $(SPARE_FINAL_DB) $(SPARE_FINAL_OUTPUTS)

$(SPARE_DIR)/stamps/final.sha: $(SPARE_DB) $(SCRIPT_DIR)/final.tcl $(STAGE_SCRIPTS) $(SDC_SOURCES) $(ROOT)/flow/config.mk FORCE
	@$(call update_stamp,)

$(SPARE_FINAL_DB): $(SPARE_DIR)/stamps/final.sha
	INPUT_DB=$(SPARE_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(SPARE_DIR)/6_final.def OUTPUT_VERILOG=$(SPARE_DIR)/6_final.v \
	  OUTPUT_SPEF=$(SPARE_DIR)/6_final.spef SCAN_CHAINS=$(SPARE_CHAINS) REPORT_DIR=$(SPARE_DIR)/reports \
	  SLOW_LIB_FILES="$(SPARE_SLOW_LIB_FILES)" FAST_LIB_FILES="$(SPARE_FAST_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/final.tcl 2>&1 | tee $(SPARE_DIR)/logs/6_final.log

$(SPARE_FINAL_OUTPUTS) $(SPARE_CHAINS): $(SPARE_FINAL_DB)
	test -f $@

spare-gds: $(SPARE_GDS)

$(SPARE_GDS): $(SPARE_DIR)/6_final.def $(SCRIPT_DIR)/gds.py
	$(PYTHON_EXE) $(SCRIPT_DIR)/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $(@:.gds=.part.gds) 2>&1 | tee $(SPARE_DIR)/logs/6_gds.log
	mv $(@:.gds=.part.gds) $@

spare-build: spare-final spare-gds

# the spare groups on the final DEF: complete, tied, off the chains, and
# within the distance of every logic cell
.PHONY: check-spares spare-checks
check-spares: $(SPARE_DIR)/6_final.def $(SPARE_CHAINS)
	python3 $(ROOT)/checks/spare_cells.py --def $(SPARE_DIR)/6_final.def --chains $(SPARE_CHAINS) --lef $(SC_LEF) $(MACRO_LEF) \
	  --group "$(SPARE_GROUP)" --tie "$(SPARE_TIE)" --distance $(SPARE_DISTANCE_UM) --spread $(SPARE_SPREAD_UM) \
	  | tee $(SPARE_DIR)/reports/spare_cells.txt

# own checks on the 1.3 netlist and DEF, then the spare groups
spare-checks: eco-sources
	$(MAKE) checks FINAL_NETLIST=$(SPARE_DIR)/6_final.v FINAL_DEF=$(SPARE_DIR)/6_final.def SCAN_CHAINS=$(SPARE_CHAINS) \
	  CHECK_DIR=$(SPARE_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" SLOW_LIB_FILES="$(SPARE_SLOW_LIB_FILES)" SPARE_FLOPS='spare_x*_flop'
	$(MAKE) check-spares

# The 1.3 final netlist against the 1.2 final netlist, register by register.
# The spares and their tie nets are left out of a copy of the 1.3 netlist
# first; the copy stops if a spare reaches any other net.
SPARE_EQUIVALENCE_DIR = $(shell realpath -m $(SPARE_DIR))/equivalence
SPARE_STRIPPED = $(SPARE_DIR)/6_final_without_spares.v

$(SPARE_STRIPPED): $(SPARE_DIR)/6_final.v $(ROOT)/flow/strip_spares.py
	python3 $(ROOT)/flow/strip_spares.py $< -o $@

.PHONY: spare-equivalence spare-equivalence-of
spare-equivalence: $(SPARE_STRIPPED) $(SWAP_DIR)/6_final.v
	$(call check_swap_equivalence,$(SWAP_DIR)/6_final.v,$(SPARE_STRIPPED),$(SPARE_EQUIVALENCE_DIR))

# the same run on another candidate netlist, for tests/cases/spare_equivalence_faults.sh
spare-equivalence-of:
	test -f "$(CANDIDATE)" && test -n "$(EQUIVALENCE_FOLDER)"
	python3 $(ROOT)/flow/strip_spares.py $(CANDIDATE) -o $(EQUIVALENCE_FOLDER).stripped.v
	$(call check_swap_equivalence,$(SWAP_DIR)/6_final.v,$(EQUIVALENCE_FOLDER).stripped.v,$(EQUIVALENCE_FOLDER))

# the stage's function checks, as CI runs them: the design is release 1.1's
.PHONY: spare-function spare-ci-flow
spare-function: eco-sources
	signoff run $(SPARE_CONFIG) --only lock,design --out build/signoff-ci-spare

# the spare stage in CI: to its final stage, then the gate on slack and on
# router violations, the spare groups and the equivalence run
spare-ci-flow: spare-final
	python3 checks/flow_gate.py --log $(SPARE_DIR)/logs/5_6_spare.log --stage spare_end \
	  --drc $(SPARE_DIR)/reports/spare_drc.rpt --drc $(SPARE_DIR)/reports/spare_repaired_drc.rpt
	python3 checks/flow_gate.py --log $(SPARE_DIR)/logs/6_final.log --stage final \
	  --drc $(SPARE_DIR)/reports/spare_drc.rpt --drc $(SPARE_DIR)/reports/spare_repaired_drc.rpt
	$(MAKE) check-spares
	$(MAKE) spare-equivalence

# leakage of the standard cells of release 1.3 against 1.1, spares, ties and
# clock repair buffers counted, under the same bound as release 1.2
SPARE_LEAKAGE_TABLES = $(foreach corner,$(LEAKAGE_CORNERS),$(SPARE_DIR)/reports/leakage_$(corner).tsv)
SPARE_ADDED_CELLS = spare_x* clockfix_* hold_clockfix_*

.PHONY: spare-leakage-report
leakage-report: spare-leakage-report
spare-leakage-report: $(LEAKAGE_TABLES_BEFORE) $(SPARE_LEAKAGE_TABLES)
	python3 $(ROOT)/checks/leakage.py --corner slow --max-ratio $(LEAKAGE_MAX_RATIO) --added $(foreach pattern,$(SPARE_ADDED_CELLS),'$(pattern)') \
	  --before $(foreach corner,$(LEAKAGE_CORNERS),$(corner)=$(SWAP_DIR)/reports/leakage_before_$(corner).tsv) \
	  --after $(foreach corner,$(LEAKAGE_CORNERS),$(corner)=$(SPARE_DIR)/reports/leakage_$(corner).tsv) \
	  | tee $(SPARE_DIR)/reports/leakage.txt

$(SPARE_DIR)/reports/leakage_%.tsv: $(SPARE_FINAL_DB) $(SPARE_DIR)/6_final.spef $(SCRIPT_DIR)/leakage.tcl \
  $(SPARE_SLOW_LIB_FILES) $(SPARE_TYPICAL_LIB_FILES)
	mkdir -p $(@D) $(SPARE_DIR)/logs
	INPUT_DB=$(SPARE_FINAL_DB) INPUT_SPEF=$(SPARE_DIR)/6_final.spef LEAKAGE_LIB_FILES="$(leakage_libs_$*)" LEAKAGE_CORNER=$* \
	  OUTPUT_TABLE=$@ $(route) $(SCRIPT_DIR)/leakage.tcl > $(SPARE_DIR)/logs/leakage_$*.log 2>&1 || \
	  { tail -n 5 $(SPARE_DIR)/logs/leakage_$*.log; exit 1; }

# routing margin of the 1.2 and 1.3 layouts: the global router's overflow
# over the 10% reserve, measured on each final database
.PHONY: routing-margin
routing-margin: $(SWAP_FINAL_DB) $(SPARE_FINAL_DB) $(SCRIPT_DIR)/routing_margin.tcl
	mkdir -p $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	INPUT_DB=$(SWAP_FINAL_DB) OUTPUT_REPORT=$(SPARE_DIR)/reports/margin_1_2.rpt SLOW_LIB_FILES="$(SPARE_SLOW_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/routing_margin.tcl > $(SPARE_DIR)/logs/margin_1_2.log 2>&1
	INPUT_DB=$(SPARE_FINAL_DB) OUTPUT_REPORT=$(SPARE_DIR)/reports/margin_1_3.rpt SLOW_LIB_FILES="$(SPARE_SLOW_LIB_FILES)" \
	  $(route) $(SCRIPT_DIR)/routing_margin.tcl > $(SPARE_DIR)/logs/margin_1_3.log 2>&1
	for release in 1_2 1_3; do echo "release $$release: $$(grep -c '^violation type' $(SPARE_DIR)/reports/margin_$$release.rpt) gcell edges over the reserve"; \
	  sed -n '/Final congestion report/,/Routed nets/p' $(SPARE_DIR)/logs/margin_$$release.log; done | tee $(SPARE_DIR)/reports/margin.txt

# map of the spare groups and the clock repair on the 1.3 layout, for the
# README and the run record (generated, committed with flow/spare_map.py)
.PHONY: spare-map
spare-map: $(SPARE_DIR)/6_final.def $(ROOT)/flow/spare_map.py $(ROOT)/flow/vt_map.py
	cd $(ROOT)/flow && python3 spare_map.py --def $(SPARE_DIR)/6_final.def --lef $(SC_LEF) $(MACRO_LEF) -o $(ROOT)/runs/spare_map_1_3.png

# the list of spare groups for the integration notes (generated, committed)
.PHONY: spare-table
spare-table: $(SPARE_DIR)/6_final.def $(ROOT)/flow/spare_table.py
	python3 $(ROOT)/flow/spare_table.py $< -o doc/spares.rst
