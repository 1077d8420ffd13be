set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(METAL_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
source $::env(SCRIPT_DIR)/timing.tcl
read_spef $::env(INPUT_SPEF)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# the edit list
set spares {}
set moves {}
set in [open $::env(METAL_EDITS)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    spare {
      lappend spares [lrange $line 1 2]
    }
    pin {
      lappend moves [lrange $line 1 4]
    }
    default {
      error "metal: unread line in the edit list: $line"
    }
  }
}
close $in
puts "metal: [llength $spares] spares, [llength $moves] pins to move"

# The database keeps the netlist's escapes on brackets in some names.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}

# Each used spare must be the function that the list gives it, in its
# release place.
foreach entry $spares {
  lassign $entry name function
  set inst [find_inst $name]
  if {![string match "spare_*_$function" $name]} {
    error "metal: $name is not a $function spare"
  }
}

report_figures metal_start
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  lappend places_before [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# apply
# A pin must still be on the net that the list names, so that a list made
# from another layout stops here. The spares and their tie nets are
# dont-touch, which is lifted for the edit and set again after it.
global_route -start_incremental
set held {}
foreach move $moves {
  lassign $move name pin from to
  set inst [find_inst $name]
  foreach object [list $inst [find_net $from] [find_net $to]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
set touched {}
foreach move $moves {
  lassign $move name pin from to
  set inst [find_inst $name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  set net [$term getNet]
  set current [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
  if {$current ne $from} {
    error "metal: $name/$pin is on $current, not $from"
  }
  if {$net ne "NULL"} {
    $term disconnect
    dict set touched $from 1
  }
  set target [find_net $to]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $to]
    $target setSigType SIGNAL
  }
  $term connect $target
  dict set touched $to 1
}

foreach object $held {
  $object setDoNotTouch 1
}

# no cell may change
if {[llength [$block getInsts]] != $cells_before} {
  error "metal: the number of cells changed"
}
set index 0
foreach inst [$block getInsts] {
  if {[list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]] ne [lindex $places_before $index]} {
    error "metal: [$inst getName] moved or changed"
  }
  incr index
}

# route the changed nets, the clock leaf and the tie nets included
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "metal: [dict size $touched] nets to route again"
detailed_route -output_drc $::env(REPORT_DIR)/metal_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set nets_file [open $::env(REPORT_DIR)/metal_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file

# timing on extracted wires
extract_for_timing $::env(OUTPUT_SPEF)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
foreach move $moves {
  lassign $move name pin
  if {$pin in {D SI}} {
    set full [get_full_name [sta::db_inst_to_sta [find_inst $name]]]
    report_checks -to [get_pins $full/$pin] -path_delay max -corner slow -format end
    report_checks -to [get_pins $full/$pin] -path_delay min -corner fast -format end
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures metal_end

write_db $::env(OUTPUT_DB)
