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
source $::env(SCRIPT_DIR)/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

extract_for_timing $::env(OUTPUT_SPEF)
report_figures eco_start

set channel [open $::env(ECO_PATCH)]
set patch [lindex [read $channel] 0]
close $channel

# start state
# Every release cell is locked where it stands and kept from resizing, so
# that only the patch's cells and the repair's buffers move or change.
remove_fillers

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

set before [net_pins $block]
global_route -start_incremental

# Each changed endpoint's and each allocation target net's new driver
# starts where its old driver stood, which the sweep frees.
proc driver_point {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

set inherited [dict create]
foreach name [dict get $patch rectified] {
  set point [driver_point [find_net $block $name]]
  if {$point ne ""} {
    dict set inherited $name $point
  }
}
foreach move [dict get $patch reconnect] {
  set term [[$block findInst [dict get $move inst]] findITerm [dict get $move pin]]
  set old_driver ""
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set old_driver [$other getInst]
    }
  }
  if {$old_driver ne "" && [$old_driver getName] in [dict get $patch remove]} {
    set box [$old_driver getBBox]
    dict set inherited [dict get $move net] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# old drivers of the allocation target nets, then the sweep
foreach term [dict get $patch disconnect] {
  set inst [$block findInst [dict get $term inst]]
  if {$inst eq "NULL"} {
    error "eco: no cell [dict get $term inst]"
  }
  [$inst findITerm [dict get $term pin]] disconnect
}
foreach name [dict get $patch remove] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

set release_cells {}
foreach inst [$block getInsts] {
  lappend release_cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# new nets and cells

proc connect_pins {inst pins} {
  global block
  dict for {pin name} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $term connect [find_net $block $name]
  }
}

foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
}

set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  connect_pins $inst [dict get $cell pins]
  lappend added $inst
}

# new registers
# Each takes the scan flop of the release registers, and the clock leaf and
# scan_en of a release register on the same clock until it is placed.
set flops {}
foreach flop [dict get $patch flops] {
  set neighbour [$block findInst [dict get $flop clock_like]]
  if {$neighbour eq "NULL"} {
    error "eco: no register [dict get $flop clock_like]"
  }
  set inst [odb::dbInst_create $block [$neighbour getMaster] [dict get $flop db_name]]
  connect_pins $inst [dict create D [dict get $flop D] QN [dict get $flop QN]]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend added $inst
  lappend flops [list $inst $neighbour]
}

# changed endpoints and the gated valid bits
foreach move [dict get $patch reconnect] {
  set inst [$block findInst [dict get $move inst]]
  if {$inst eq "NULL"} {
    error "eco: no cell [dict get $move inst]"
  }
  set term [$inst findITerm [dict get $move pin]]
  $term disconnect
  $term connect [find_net $block [dict get $move net]]
}

# Nets that the sweep left with no pin go too.
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: [llength $added] cells added, [llength [dict get $patch remove]] removed, $dropped empty nets dropped"

# placement by connection
# Each new cell starts at the mean of the pins that it connects to, the
# release cells' where they stand and the new cells' as last estimated.
# A few rounds settle the cells that only meet each other. The disable
# registers change only by register writes, so the nets that depend on them
# alone pull on no cell of the lookup: the gates that they feed stay by the
# compare, and the gates and registers that they feed go to their loads.
set static_nets {}
set flop_master [[[lindex $flops 0 0] getMaster] getName]
foreach pair $flops {
  lappend static_nets [[[lindex $pair 0] findITerm QN] getNet]
}
set static_cells {}
set growing 1
while {$growing} {
  set growing 0
  foreach inst $added {
    if {$inst in $static_cells || [[$inst getMaster] getName] eq $flop_master} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isOutputSignal]} {
        lappend outputs [$term getNet]
      } else {
        lappend inputs [$term getNet]
      }
    }
    set dynamic 0
    foreach net $inputs {
      if {$net ni $static_nets} {
        set dynamic 1
      }
    }
    if {[llength $inputs] && !$dynamic} {
      lappend static_cells $inst
      lappend static_nets {*}$outputs
      set growing 1
    }
  }
}
proc pin_point {term estimates} {
  set inst [$term getInst]
  if {[dict exists $estimates $inst]} {
    return [dict get $estimates $inst]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set estimates [dict create]
set anchored {}
foreach inst $added {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [dict exists $inherited [[$term getNet] getName]]} {
      dict set estimates $inst [dict get $inherited [[$term getNet] getName]]
      lappend anchored $inst
    }
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {$inst in $anchored} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [[$term getMTerm] getName] in {CLK SE SI} || [llength [$net getITerms]] > 40} {
        continue
      }
      set register [expr {[[$inst getMaster] getName] eq $flop_master}]
      if {($register || $inst in $static_cells) && ![$term isOutputSignal] && $net in $static_nets} {
        continue
      }
      if {!$register && $inst ni $static_cells && $net in $static_nets} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set point [pin_point $other $estimates]
        if {$point ne ""} {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
          incr count
        }
      }
    }
    if {$count} {
      dict set estimates $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $estimates $inst]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $estimates $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach pair $release_cells {
  [lindex $pair 0] setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven
detailed_placement
check_placement -verbose

# Each new register takes the nearest last-level leaf of the tree branch
# that clocks its neighbour, rather than the neighbour's own leaf.
proc clock_branch {net} {
  global branches
  if {[dict exists $branches $net]} {
    return [dict get $branches $net]
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set top $net
  while {$driver ne "" && [string match clkbuf* [$driver getName]]} {
    set top [[$driver findITerm A] getNet]
    set driver ""
    foreach term [$top getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
  }
  if {$driver ne ""} {
    set branch [$driver getName]
  } elseif {[llength [$top getBTerms]]} {
    set branch [[lindex [$top getBTerms] 0] getName]
  } else {
    error "eco: the clock net [$net getName] leads to neither a gate nor a port"
  }
  dict set branches $net $branch
  return $branch
}
set branches [dict create]

foreach pair $flops {
  lassign $pair inst neighbour
  set branch [clock_branch [[$neighbour findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    set feeds_tree 0
    foreach term [$net getITerms] {
      if {[string match clkbuf* [[$term getInst] getName]] && [$term getInst] ne $leaf} {
        set feeds_tree 1
      }
    }
    if {$feeds_tree || [clock_branch $net] ne $branch} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [lindex $best 1]
  puts "eco: [$inst getName] clocked by [[lindex $best 1] getName], [expr {[lindex $best 0] / 1000.0}] um away"
}

# scan
# Each new register joins the chain of the nearest release register on the
# same clock branch, just ahead of it, so that no chain grows by more than
# a register or two.
set taken {}
foreach pair $flops {
  set inst [lindex $pair 0]
  set branch [clock_branch [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $release_cells {
    set next [lindex $candidate 0]
    if {![string match SDFH* [[$next getMaster] getName]] || $next in $taken} {
      continue
    }
    lassign [$next getLocation] next_x next_y
    set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {[clock_branch [[$next findITerm CLK] getNet]] eq $branch} {
      set best [list $distance $next]
    }
  }
  set next [lindex $best 1]
  lappend taken $next
  set scan_in [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  puts "eco: [$inst getName] scanned ahead of [$next getName]"
}
report_figures eco_placed

# repair
# The new nets are timed on estimates at first, the release nets on their
# extracted wires. First the new cells alone are sized and buffered. Then
# the release cells may change flavour or size within their footprint,
# which moves none of them. The release cells stay locked, and no repair
# removes a buffer or changes the tree. Hold repair pads only the ends that
# miss the margin, since the release ends already met it at sign-off. The nets whose pins were added,
# removed, moved or resized are then routed again.
proc repair {stage before} {
  global block release_cells
  set repair_options {-skip_last_gasp -skip_buffer_removal -skip_gate_cloning}

  foreach pair $release_cells {
    [lindex $pair 0] setPlacementStatus LOCKED
    [lindex $pair 0] setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
  report_figures ${stage}_new_cells

  foreach pair $release_cells {
    lassign $pair inst status dont_touch
    $inst setDoNotTouch $dont_touch
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint {*}$::env(ECO_KEEP_LOGIC_ARGS) {*}$repair_options
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint {*}$::env(ECO_HOLD_MISSED_ARGS) {*}$repair_options
  report_figures ${stage}_repaired

  detailed_placement
  check_placement -verbose
  foreach pair $release_cells {
    lassign $pair inst status dont_touch
    $inst setPlacementStatus $status
  }

  set touched 0
  dict for {name terms} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  puts "eco: $stage: $touched nets to route again"

  detailed_route -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# The patch's own nets are routed in the first round, since the incremental
# route began before the patch, and the second repairs what the extracted
# wires show.
repair eco $before
extract_for_timing $::env(OUTPUT_SPEF)
report_figures eco_routed
set before [net_pins $block]
global_route -start_incremental
repair eco_routed $before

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
