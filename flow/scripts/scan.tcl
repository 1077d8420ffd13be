set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SETRC)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement
puts "scan: placed timing before stitching"
report_wns
report_tns

# port buffers
# Every port that switches meets a buffer of its own, so that the block's
# pins see one known load and drive. The scan ports get theirs below.
# The reset bypass cells are released for this step alone, since the
# buffers go between them and the reset and test_mode ports.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

# The clock of a register is the port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind net [$net getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$edge eq "L"} {
    set clock ${clock}_falling
  }
  dict set domain $inst $clock
  lappend flops $inst
}
set census [dict create]
dict for {inst clock} $domain {
  dict incr census $clock
}
puts "scan: [llength $flops] scan flops, by clock: $census"

# SI tie cells from the floorplan
set tie_nets {}
foreach inst $flops {
  set term [$inst findITerm SI]
  set net [$term getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $term disconnect
    lappend tie_nets $net
  }
}
set removed 0
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    error "scan: tie net [$net getName] still has loads"
  }
  foreach term [$net getITerms] {
    odb::dbInst_destroy [$term getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: removed $removed SI tie cells"

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it feeds that flop alone and no chain ends on it.
set second_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.stage((\\\[[0-9]+\\\])?)\$} $name -> prefix index]} {
    set partner_name "$prefix.q$index\$"
    set partner ""
    foreach other $flops {
      if {[string first $partner_name [$other getName]] == 0} {
        set partner $other
      }
    }
    if {$partner eq "" || [dict get $domain $partner] ne [dict get $domain $inst]} {
      error "scan: no second stage in the same clock for $name"
    }
    dict set second_stage $inst $partner
  }
}
set units {}
set seconds [dict values $second_stage]
foreach inst $flops {
  if {[lsearch -exact $seconds $inst] >= 0} {
    continue
  }
  if {[dict exists $second_stage $inst]} {
    lappend units [list $inst [dict get $second_stage $inst]]
  } else {
    lappend units [list $inst]
  }
}
puts "scan: [dict size $second_stage] synchronizer pairs kept together"

# chain lengths
set chain_count 24
set total [llength $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# The registers of reg_clk and tck sit at the east end and go together at the
# head of one chain, tck first with its falling-edge flop leading, so that
# the whole design changes clock only twice along its chains.
set foreign {}
set local {}
foreach unit $units {
  if {[dict get $domain [lindex $unit 0]] eq "clk"} {
    lappend local $unit
  } else {
    lappend foreign $unit
  }
}

proc nearest_order {units start} {
  set order {}
  set here $start
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      lassign [location [lindex $unit 0]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set here [location [lindex $unit end]]
    set units [lreplace $units $best $best]
  }
  return $order
}

set die [$block getDieArea]
set east [$die xMax]
set head_clocks {tck_falling tck reg_clk}
set head {}
set foreign_y {}
foreach clock $head_clocks {
  set group {}
  foreach unit $foreign {
    if {[dict get $domain [lindex $unit 0]] eq $clock} {
      lappend group $unit
      lappend foreign_y [lindex [location [lindex $unit 0]] 1]
    }
  }
  if {![llength $group]} {
    continue
  }
  set start [expr {[llength $head] ? [location [lindex $head end end]] : [list $east [lindex [location [lindex $group 0 0]] 1]]}]
  lappend head {*}[nearest_order $group $start]
}
set head_size 0
foreach unit $head {
  incr head_size [llength $unit]
}

# Each chain takes a horizontal band of the clk registers, by height. It runs
# west along the lower half of its band and back east along the upper half,
# so that both ends stand at the east edge beside their ports.
set local [lsort -command {apply {{a b} {
  lassign [location [lindex $a 0]] ax ay
  lassign [location [lindex $b 0]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $local]
set foreign_y [lsort -integer $foreign_y]
set middle_y [lindex $foreign_y [expr {[llength $foreign_y] / 2}]]

# The chain with the head is the one whose band holds the middle of the
# foreign registers. Bands are filled from the south, so it is found by a
# first pass over the sorted heights.
set position 0
set head_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position [expr {$position + $quota($chain)}]
  set top_unit [lindex $local [expr {min($position, [llength $local]) - 1}]]
  if {[lindex [location [lindex $top_unit 0]] 1] >= $middle_y} {
    set head_chain $chain
    break
  }
}

set chains [dict create]
set cursor 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want $quota($chain)
  set members {}
  set count 0
  if {$chain == $head_chain} {
    set count $head_size
  }
  while {$count < $want && $cursor < [llength $local]} {
    set unit [lindex $local $cursor]
    lappend members $unit
    incr count [llength $unit]
    incr cursor
  }
  set half [expr {[llength $members] / 2}]
  set lower [lsort -command {apply {{a b} {
    expr {[lindex [location [lindex $b 0]] 0] - [lindex [location [lindex $a 0]] 0]}
  }}} [lrange $members 0 [expr {$half - 1}]]]
  set upper [lsort -command {apply {{a b} {
    expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}
  }}} [lrange $members $half end]]
  set order [concat $lower $upper]
  if {$chain == $head_chain} {
    set order [concat $head $order]
  }
  set chain_flops {}
  foreach unit $order {
    lappend chain_flops {*}$unit
  }
  dict set chains $chain $chain_flops
}
if {$cursor != [llength $local]} {
  error "scan: [expr {[llength $local] - $cursor}] units left over"
}

# ports
# The scan ports move along the east edge to the ends of their chains, each
# to the free M4 slot nearest to its flop.
set pin_layer [[$db getTech] findLayer $::env(IO_PLACER_H)]
set pin_pitch [$pin_layer getPitch]
set taken {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$port getName]]} {
    continue
  }
  set box [$port getBBox]
  if {[$box xMax] == $east} {
    lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set sample [lindex [[$block findBTerm {scan_in[0]}] getBPins] 0]
set sample_box [lindex [$sample getBoxes] 0]
set pin_width [expr {[$sample_box xMax] - [$sample_box xMin]}]
set pin_height [expr {[$sample_box yMax] - [$sample_box yMin]}]
set slot_pitch [expr {2 * $pin_pitch}]
set tracks [$block findTrackGrid $pin_layer]
set track_origin [lindex [$tracks getGridPatternY 0] 0]

proc free_slot {y} {
  global taken slot_pitch track_origin die
  set y [expr {$track_origin + round(double($y - $track_origin) / $::pin_pitch) * $::pin_pitch}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$y + $step * $::pin_pitch}] [expr {$y - $step * $::pin_pitch}]] {
      if {$candidate - $::pin_height < [$die yMin] || $candidate + $::pin_height > [$die yMax]} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < $slot_pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $candidate
        return $candidate
      }
    }
  }
  error "scan: no free pin slot near $y"
}

proc move_port {name y} {
  set micron [expr {double($::dbu)}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -force_to_die_boundary \
    -location [list [expr {$::east / $micron}] [expr {$y / $micron}]] \
    -pin_size [list [expr {$::pin_width / $micron}] [expr {$::pin_height / $micron}]]
}

# wiring
set buffer_master [$db findMaster $::env(PORT_BUFFER)]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set site_width [[$buffer_master getSite] getWidth]

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

proc place_beside {inst target} {
  set box [$target getBBox]
  $inst setOrient [$target getOrient]
  $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
  $inst setPlacementStatus PLACED
}

set latches {}
set port_buffers {}
dict for {chain members} $chains {
  set first [lindex $members 0]
  set last [lindex $members end]

  # scan in, through a buffer at the port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  move_port [$in_port getName] [free_slot [lindex [location $first] 1]]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set si_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $si_net
  set port_box [$in_port getBBox]
  $buffer setLocation [expr {$east - 20 * $site_width}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer

  # chain
  set previous ""
  set position 0
  foreach inst $members {
    if {$previous ne ""} {
      set si_net [output_net $previous]
      set from [dict get $domain $previous]
      set to [dict get $domain $inst]
      if {[string map {_falling ""} $from] ne [string map {_falling ""} $to]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
        [$latch findITerm D] connect $si_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set si_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm Q] connect $si_net
        place_beside $latch $inst
        lappend latches $latch
      }
    }
    [$inst findITerm SI] connect $si_net
    set previous $inst
    incr position
  }

  # scan out, through the buffer that drove the port low
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  move_port [$out_port getName] [free_slot [lindex [location $last] 1]]
  set driver ""
  foreach term [[$out_port getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set driver_input [$driver findITerm A]
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect [output_net $last]
  set port_box [$out_port getBBox]
  $driver setLocation [expr {$east - 20 * $site_width}] [$port_box yMin]
  lappend port_buffers $driver
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "scan: [llength $latches] lockup latches, the foreign clocks at the head of chain $head_chain"

# Repair would take out a scan port's buffer where it costs time, as it did
# on the chain that starts with the falling-edge tdo flop, so they are kept.
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

# Every SE must reach scan_en through buffers and an even number of inverters.
proc enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$port getName]}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set stray 0
foreach inst $flops {
  if {[enable_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr stray
  }
}
if {$stray} {
  error "scan: $stray scan enables do not reach scan_en"
}

# legalization
detailed_placement
check_placement -verbose

# The SI wires load the flops of the late paths, so setup is repaired again.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "scan: placed timing after stitching"
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout cap slew}
report_wns
report_tns
report_design_area

# The order file is traced back from the netlist.
source [file join [file dirname [info script]] chains.tcl]
set traced [trace_chains $block]
report_chains $traced
write_chains $traced $::env(SCAN_CHAINS)

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_VERILOG)
