set_thread_count $::env(NUM_CORES)

# libraries
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their source names and are never dropped or merged for
# being constant or equal, because the rtl check pairs them by name and the
# mbist mode holds the BIST select register by case analysis.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# sources
# Logic is optimised across the module borders as in a flat build, and each
# cell is then named after its unit, so that the layout scripts can find the
# units by name and area can be counted by unit.
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
link_design $::env(DESIGN_NAME)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# The instantiated clock gates stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The reset synchronizers' test-mode bypass cells stay as instantiated, so
# that the raw reset reaches the synchronous resets only through the mux.
set_dont_touch [get_cells -hierarchical bypass_*]

# wires
source $::env(PLATFORM_DIR)/setRC.tcl

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# reports
report_results
report_cell_usage -flat
report_design_area
report_estimate -path_count 20
report_checks -path_count 20 -group_path_count 5 -format end
report_checks -path_count 5

write_netlist -flat -paths $::env(SYNTH_NETLIST)
