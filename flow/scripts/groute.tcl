set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] timing.tcl]

# layers
# M8 and M9 carry the supply alone. Clock trunks keep to M5 and above, as
# the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "groute: timing on the first global routes"
report_wns
report_tns
report_worst_slack -min
report_figures groute_first

# repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# The incremental routes after repair leave overflow where the repair added
# cells, several times what the first route left, so the repaired block is
# routed again as a whole.
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_repaired.rpt -verbose

# The platform's technology LEF states no antenna rules and has no diode
# cell, so the check can only confirm that nothing needs repair.
check_antennas

estimate_parasitics -global_routing
puts "groute: timing after repair"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_figures groute

write_db $::env(OUTPUT_DB)
