set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(SPARE_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SPARE_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCRIPT_DIR)/timing.tcl
read_spef $::env(INPUT_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# clock latency at the slow corner
# The late arrival at each register's clock pin; the macros are left out.
proc clock_figures {stage registers} {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "clock: stage=%s registers=%d mean=%.1f min=%.1f max=%.1f skew=%.1f" $stage [llength $values] \
    $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  foreach inst $registers {
    set pin [get_pins "[get_full_name [sta::db_inst_to_sta $inst]]/CLK"]
    append line [format " %s=%.1f" [plain_name $inst] [get_property $pin arrival_max_rise]]
  }
  puts $line
}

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

# registers to move
set moved {}
foreach name $::env(SPARE_MOVE_REGISTERS) {
  set found ""
  foreach inst [$block getInsts] {
    if {[string first "${name}\$" [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spare: [llength $found] registers named $name"
  }
  lappend moved [lindex $found 0]
}
report_figures spare_start
clock_figures spare_start $moved

# start state
# The fill goes while spares and buffers are placed, and comes back at the end.
remove_fillers
set release_cells {}
foreach inst [$block getInsts] {
  lappend release_cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set before [net_pins $block]
global_route -start_incremental

# clock leaves
# A leaf that clocks a clock gate arrives early, because the gate's own
# delay is balanced behind it. Each moved register takes the leaf of the
# nearest register on a leaf that clocks registers only.
set gate_leaves {}
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend gate_leaves $net
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $moved} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]] || $net in $gate_leaves} {
    continue
  }
  dict set leaf_of $inst $net
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $moved && [[$inst findITerm CLK] getNet] in $gate_leaves} {
    puts "spare: [plain_name $inst] also stands on a leaf with clock gates and is not moved"
  }
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  set best ""
  dict for {other net} $leaf_of {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other $net]
    }
  }
  lassign $best distance other net
  set old [[$inst findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  puts [format "spare: %s moved from %s to %s, the leaf of %s %.2f um away" [plain_name $inst] \
    [$old getName] [$net getName] [plain_name $other] [expr {double($distance) / $dbu}]]
}

# spare groups
# The floorplan goes out to eco/spare_sites.py, which places the groups on
# the grid in free sites clear of the straps, halos and pin bands.
set floorplan $::env(SPARE_DIR)/spare_floorplan.txt
set sites $::env(SPARE_DIR)/spare_sites.txt
set channel [open $floorplan w]
puts $channel "dbu $dbu"
set core [$block getCoreArea]
puts $channel "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  puts $channel "row [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  set logic 0
  if {![string match TAPCELL* [$master getName]]} {
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set logic 1
        break
      }
    }
  }
  puts $channel "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $logic"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::env(SPARE_STRAP_LAYER)} {
        continue
      }
      if {[$wire getDY] > 10 * [$wire getDX]} {
        puts $channel "strap [$wire xMin] [$wire xMax]"
      }
    }
  }
}
set group_masters [dict create]
foreach entry [concat $::env(SPARE_GROUP) $::env(SPARE_TIE)] {
  lassign [split $entry =] function base
  set master [$db findMaster ${base}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master eq "NULL"} {
    error "spare: no cell ${base}_ASAP7_75t_$::env(SPARE_VT)"
  }
  dict set group_masters $function $master
  puts $channel "master $function [$master getName] [$master getWidth]"
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts $channel "pin $function [$term getName] [$box xMin] [$box xMax]"
      }
    }
  }
}
close $channel

exec python3 $::env(SPARE_SITES) --floorplan $floorplan --output $sites \
  --distance $::env(SPARE_DISTANCE_UM) --pitch $::env(SPARE_PITCH_UM) --spread $::env(SPARE_SPREAD_UM) \
  --halo $::env(SPARE_HALO_UM) --pin-band $::env(SPARE_PIN_BAND_UM) --edge $::env(SPARE_EDGE_UM) \
  --strap-clearance $::env(SPARE_STRAP_CLEARANCE_UM) --pin-access $::env(SPARE_PIN_ACCESS_UM) >@ stdout

set tie_function [lindex [split $::env(SPARE_TIE) =] 0]
set spares {}
set groups 0
set channel [open $sites]
while {[gets $channel line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "group"} {
    set tag [lindex $fields 1]
    set tie_net [odb::dbNet_create $block ${tag}_tielo]
    incr groups
    continue
  }
  lassign $fields kind name master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spares $inst
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match *_$tie_function $name]} {
      if {[$term isOutputSignal]} {
        $term connect $tie_net
      }
    } elseif {[$term isInputSignal] || [[$term getMTerm] getIoType] eq "INPUT"} {
      $term connect $tie_net
    }
  }
}
close $channel
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "spare: $groups groups, [llength $spares] cells"

# setup mending
# Setup repair adds no buffer on a path of release cells alone, so each moved
# register's worst path gets a buffer after the slowest cell that drives a
# long net, beside that cell. A buffer that gains nothing is taken out again.
proc take_out {buffer} {
  global block
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set driver [driver_of $input]
  odb::dbInst_destroy $buffer
  set term ""
  foreach candidate [$driver getITerms] {
    if {[$candidate getNet] eq $input && [$candidate isOutputSignal]} {
      set term $candidate
    }
  }
  $term disconnect
  odb::dbNet_destroy $input
  $term connect $output
}

proc worst_through {name} {
  set path [lindex [find_timing_paths -through [get_pins $name/QN] -path_delay max -scenes slow] 0]
  return [list [get_property $path slack] $path]
}

proc mend_setup {moved} {
  global block dbu
  set master [[ord::get_db] findMaster ${::env(SPARE_MEND_BUFFER)}_ASAP7_75t_$::env(SPARE_VT)]
  set tried {}
  set buffers 0
  foreach inst $moved {
    set name [get_full_name [sta::db_inst_to_sta $inst]]
    for {set round 0} {$round < $::env(SPARE_MEND_ROUNDS)} {incr round} {
      lassign [worst_through $name] slack path
      if {$slack >= $::env(SPARE_SETUP_MARGIN_PS)} {
        break
      }
      set best ""
      set previous ""
      foreach point [$path points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set net [get_nets -of_objects $pin]
          set cell [get_full_name [get_property $pin instance]]
          set load [get_property $net capacitance]
          if {$cell ni $tried && ![string match SDFH* [get_property [get_cells $cell] ref_name]] && \
              $load >= $::env(SPARE_MEND_MIN_LOAD_FF) && ($best eq "" || $arrival - $previous > [lindex $best 0])} {
            set best [list [expr {$arrival - $previous}] $net $cell]
          }
        }
        set previous $arrival
      }
      if {$best eq ""} {
        break
      }
      lassign $best delay net cell
      lappend tried $cell
      set driver [sta::sta_to_db_inst [get_cells $cell]]
      set before [dict create]
      foreach other [$block getInsts] {
        dict set before $other 1
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell [$master getName] -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clockfix_buffer -net_name clockfix_net
      set buffer ""
      foreach other [$block getInsts] {
        if {![dict exists $before $other]} {
          set buffer $other
        }
      }
      set gained [expr {[lindex [worst_through $name] 0] - $slack}]
      if {$gained < 1.0} {
        take_out $buffer
        puts [format "spare: %s at %.1f ps: a buffer after %s gains %.1f ps and is taken out" [plain_name $inst] $slack $cell $gained]
        continue
      }
      incr buffers
      puts [format "spare: %s at %.1f ps: buffer after %s gains %.1f ps" [plain_name $inst] $slack $cell $gained]
    }
    puts [format "spare: %s: worst setup slack through it %.1f ps" [plain_name $inst] [lindex [worst_through $name] 0]]
  }
  return $buffers
}

# repair
# The release cells and the spares stay where they are, and setup repair may
# only add buffers. A release cell that changed master stops the stage.
proc fresh_name {prefix} {
  global block
  set index 0
  while {[$block findInst $prefix$index] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

proc repair {stage} {
  global block release_cells spares
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start $inst [[$inst getMaster] getName]
  }
  foreach pair $release_cells {
    [lindex $pair 0] setPlacementStatus LOCKED
  }
  set options {-skip_last_gasp -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_vt_swap}
  mend_setup $::moved
  repair_timing -setup -setup_margin $::env(SPARE_SETUP_MARGIN_PS) -sequence buffer {*}$options
  set setup_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $start $inst]} {
      $inst rename [fresh_name clockfix_]
      dict set start $inst [[$inst getMaster] getName]
      incr setup_cells
    }
  }
  repair_timing -hold -hold_margin $::env(SPARE_HOLD_MARGIN_PS) -hold_missed_only -match_cell_footprint {*}$options
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $start $inst]} {
      $inst rename [fresh_name hold_clockfix_]
      incr hold_cells
    }
  }
  foreach pair $release_cells {
    set inst [lindex $pair 0]
    if {[[$inst getMaster] getName] ne [dict get $start $inst]} {
      error "spare: $stage: the repair changed [$inst getName] from [dict get $start $inst] to [[$inst getMaster] getName]"
    }
  }
  puts "spare: $stage: $setup_cells setup buffers, $hold_cells hold buffers"
  report_figures ${stage}_repaired
  if {$setup_cells + $hold_cells} {
    detailed_placement
  }
  check_placement -verbose
  foreach pair $release_cells {
    lassign $pair inst status dont_touch
    $inst setPlacementStatus $status
  }
}

proc route_changes {stage before} {
  global block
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
  puts "spare: $stage: $touched nets to route again"
  if {$touched == 0} {
    return
  }
  detailed_route -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# The moved clock pins and the ties are routed first, so that the repair
# sees the registers' new latency on extracted wires.
route_changes spare $before
extract_for_timing $::env(OUTPUT_SPEF)
report_figures spare_routed
clock_figures spare_routed $moved

set before [net_pins $block]
global_route -start_incremental
repair spare_routed
route_changes spare_repaired $before

foreach inst $spares {
  $inst setPlacementStatus FIRM
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_for_timing $::env(OUTPUT_SPEF)
puts "spare: timing on extracted wires"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
foreach inst $moved {
  set name [get_full_name [sta::db_inst_to_sta $inst]]
  report_checks -through [get_pins $name/QN] -path_delay max -corner slow -format end
  report_checks -to [get_pins $name/D] -path_delay min -corner fast -format end
  report_checks -to [get_pins $name/SI] -path_delay min -corner fast -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_figures spare_end
clock_figures spare_end $moved

write_db $::env(OUTPUT_DB)
