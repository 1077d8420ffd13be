# synthesis
SYNTHESIS = gatesyn
SYNTH_SCRIPT = $(ROOT)/tools/synth.tcl
synthesize = $(SYNTHESIS) $(SYNTH_SCRIPT)

# layout
ROUTER = laypnr
route = $(ROUTER) -no_init -no_splash -exit -threads $(NUM_CORES)

# The tree builder bounds skew and sink slew, and takes the cells that drive
# the sink clusters, by options of its own.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -sink_clustering_buffer {$(CTS_LEAF_BUFFERS)}

# The ECO's repair of release cells rebuilds no logic cone, and its hold
# repair pads only the ends that miss the margin, by options of the router's own.
export ECO_KEEP_LOGIC_ARGS = -skip_remap
export ECO_HOLD_MISSED_ARGS = -hold_missed_only

# simulation
SIMULATOR = poppy
simulate = $(SIMULATOR) sim

# The own checks keep their simulations to the flow's share of the machine.
# A random start state draws every register and memory of one module from
# the seed. That module's assertions are dropped there, because they would
# judge the state before the first reset.
check_simulate = $(simulate) --threads $(NUM_CORES) --build-threads $(NUM_CORES)
check_random_start = --two-state=random:{seed} --two-state-module {module} --two-state-no-assert

# equivalence
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with the netlists one folder below.
EQUIVALENCE = eqcheck
EQUIVALENCE_WALL = 3600
EQUIVALENCE_DIR = $(shell realpath -m $(BUILD_DIR))/equivalence
comma = ,
space = $(empty) $(empty)

define check_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp $(SYNTH_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(SYNTH_STAGES) $(EQUIVALENCE_DIR)/in/stages
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  -o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/reference.findings $(RTL_FILES)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, reg_clk, tck]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" \
	  > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml
endef

# equivalence of the final netlist
# Scan is compared in functional mode: scan_en and test_mode are held low,
# and the chain outputs, which the RTL ties low, are taken off both sides.
FINAL_EQUIVALENCE_DIR = $(shell realpath -m $(BUILD_DIR))/equivalence_final

define check_final_equivalence
	rm -rf $(FINAL_EQUIVALENCE_DIR)
	mkdir -p $(FINAL_EQUIVALENCE_DIR)/in
	python3 $(ROOT)/flow/drop_port.py $(FINAL_NETLIST) $(FINAL_EQUIVALENCE_DIR)/in/netlist.v $(DESIGN_NAME) scan_out
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(FINAL_EQUIVALENCE_DIR)/in/reference.v --findings $(FINAL_EQUIVALENCE_DIR)/in/reference.findings $(RTL_FILES)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, reg_clk, tck]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" \
	  > $(FINAL_EQUIVALENCE_DIR)/job.yaml
	cd $(FINAL_EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml
endef

# tool names for make's command line
.PHONY: eqcheck
eqcheck: equivalence

# equivalence of two final netlists of one function, register by register
# (release 1.2 against 1.1): $(1) golden, $(2) candidate, $(3) folder.
# All modes are compared, since both netlists hold the same scan.
define check_swap_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/golden.v
	cp $(2) $(3)/in/candidate.v
	cd $(3) && $(EQUIVALENCE) in/golden.v in/candidate.v --top $(DESIGN_NAME) $(foreach lib,$(SWAP_SLOW_LIB_FILES),--lib $(lib)) \
	  --paired $(foreach clock,clk reg_clk tck,--clock $(clock)) --threads $(NUM_CORES) --wall $(EQUIVALENCE_WALL) \
	  --report report.json --log equivalence.log
endef
include $(ROOT)/tools/metal_equivalence.mk
