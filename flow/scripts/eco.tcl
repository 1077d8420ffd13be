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

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)

# Sign-off's own parasitics (SS.spef and FF.spef) are used where a sign-off
# run left them, so that the repair sees the misses that it reported.
proc read_parasitics {} {
  set folder $::env(ECO_PARASITICS)
  if {$folder ne "" && [file exists $folder/SS.spef] && [file exists $folder/FF.spef]} {
    read_spef -corner slow $folder/SS.spef
    read_spef -corner fast $folder/FF.spef
    puts "eco: parasitics from $folder"
  } else {
    extract_for_timing $::env(OUTPUT_SPEF)
  }
}

read_parasitics
report_figures eco_start

# A net is rerouted when a pin on it was added, removed, moved or resized.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set cells_before [llength [$block getInsts]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

set after [net_pins]
set touched 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets to route again"

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_for_timing $::env(OUTPUT_SPEF)
puts "eco: timing on extracted wires"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_figures eco

write_db $::env(OUTPUT_DB)
