# The global router's view of a routed layout: every signal net routed again
# in guides, as the flow routes them, with the 10% reserve on M2 to M7, and
# the gcell edges whose use exceeds the reserved capacity. The wires are
# dropped in this session only, and the database is not written.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr dropped
}
puts "margin: $dropped routed nets dropped"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(OUTPUT_REPORT) -allow_congestion -verbose
