export DESIGN_NAME = coriander
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
# The layout repeats exactly only at one thread count, so it is pinned.
export NUM_CORES = 8

# folders
export ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BUILD_DIR ?= $(ROOT)/build/$(DESIGN_NAME)
export LOG_DIR = $(BUILD_DIR)/logs
export REPORT_DIR = $(BUILD_DIR)/reports
export KIT_DIR = $(ROOT)/build/kit

# sources
# A trial size of the tracking buffer builds in a folder of its own, from a
# copy of the package with TRACK_ENTRIES changed.
PACKAGE = $(ROOT)/rtl/cvp_pkg.sv
ifneq ($(TRACK_ENTRIES),)
BUILD_DIR = $(ROOT)/build/$(DESIGN_NAME)_track$(TRACK_ENTRIES)
PACKAGE = $(BUILD_DIR)/rtl/cvp_pkg.sv
endif
export RTL_FILES = $(PACKAGE) $(filter-out $(ROOT)/rtl/cvp_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
# A later release lays out its patched copy of the sources, named by
# FLOW_SOURCES, in a build folder of its own (flow/fix.mk).
ifneq ($(FLOW_SOURCES),)
RTL_FILES = $(FLOW_SOURCES)/cvp_pkg.sv $(filter-out $(FLOW_SOURCES)/cvp_pkg.sv,$(sort $(wildcard $(FLOW_SOURCES)/*.sv)))
endif
MACROS = fakeregfile_128x64 fakeregfile_64x64

# constraints
export SDC_FILE = $(ROOT)/constraints/coriander_flow.sdc
export SDC_DIR = /opt/signoff
SDC_SOURCES = $(wildcard $(ROOT)/constraints/*.sdc)

# libraries
# LVT gives the flops and the clock buffers, SLVT serves late paths. RVT is
# read for the instantiated clock gate and the port driver alone.
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS = SEQ INVBUF SIMPLE AO OA
kit_libs = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_$(1).lib)) \
  $(KIT_DIR)/lib/asap7sc7p5t_SEQ_RVT_$(1).lib $(KIT_DIR)/lib/asap7sc7p5t_INVBUF_RVT_$(1).lib
export SLOW_LIB_FILES = $(call kit_libs,SS) $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export FAST_LIB_FILES = $(call kit_libs,FF) $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export TYPICAL_LIB_FILES = $(call kit_libs,TT) $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export MACRO_POWER_LIB_FILES = $(foreach macro,$(MACROS),$(KIT_DIR)/power/$(macro).lib)

# physical views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SETRC = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# cells
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, DFFLQx4 and
# the latches are barred. Scan flops and lockup latches come in by script
# after the floorplan, clock gates only where the RTL instantiates them, and
# the small xp sizes are barred as in the platform. DFFASRHQNx1 stays for the
# reset synchronizers.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* SDF* ICG* *_ASAP7_75t_R

# synthesis
export SYNTH_NETLIST = $(BUILD_DIR)/1_synth.v
export SYNTH_STAGES = $(BUILD_DIR)/1_synth_stages
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_DONT_USE = $(DONT_USE_CELLS)
export SYNTH_EFFORT = medium

# layout
# The outline is fixed at RTL freeze (doc/floorplan.rst). The floorplan
# reports the utilization of each netlist against the 63% target.
export CORE_UTILIZATION = 63
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan
export DIE_AREA = 0 0 405.27 84.51
export CORE_AREA = 2.16 2.16 403.11 82.35
export MACRO_PLACE_HALO = 1.0 1.0
# The cap keeps each bank's logic and the centre's apart. At 35% half of bank
# 0's cells ended in the centre, and the nets across its last macro column,
# where M6 is the only horizontal layer, overflowed the global route.
export MACRO_GROUP_DENSITY = 30
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62

# power grid
# M6 is the only horizontal signal layer over the macros, so its straps are
# the narrowest that the kit's width table allows above the minimum.
export PDN_M6_WIDTH = 0.160
export PDN_M6_PITCH = 5.4
export BUMP_PITCH = 50
export BUMP_LANDING = 16
export SUPPLY_VOLTAGE = 0.70
export IR_ACTIVITY = 0.2

# scan and port buffers
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
# A leaf drives about 20 register clock pins, for which an x12 buffer is
# several times larger than the slew needs, and the leaves are three
# quarters of the tree's buffers, so the tree sizes them from smaller cells.
export CTS_LEAF_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export HOLD_SLACK_MARGIN = 10

# routing
# Global routing and the placer keep 10% of every signal layer in reserve,
# for metal ECOs and for what detailed routing cannot reach.
export ROUTING_LAYER_ADJUSTMENT = 0.10
# Each threshold voltage has its own implant layer, so every flavour needs
# fillers of its own.
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,L SL R,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# routed repair
# ECO_PARASITICS names a folder with sign-off's SS.spef and FF.spef; left
# empty, the repair extracts its own. The setup margin lifts every endpoint
# above the threshold-voltage swap's floor of 23.4 ps at SS, since the swap
# can keep an endpoint that starts below it only at what it had.
export ECO_PARASITICS ?=
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 3

# finish
# The macros come with no layout and stay black boxes in the GDS.
export PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)
export GDS_FILES = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeregfile_.*
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
