# Release 1.2: leakage recovery by threshold-voltage swap on release 1.1's
# final database. Only cell masters change, each to the twin one step higher
# in Vt with the same footprint and pins (SLVT to LVT, LVT to RVT); no cell is
# added, removed or moved and no net or wire changes. The policy is in
# doc/layout.rst (Leakage recovery); the settings are in eco/vt_swap.mk.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(SWAP_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SWAP_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
source $::env(SCRIPT_DIR)/timing.tcl
# The wires do not change, so the start's own extraction stands for them.
read_spef $::env(INPUT_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]

# targets, in ps: every setup endpoint at the slow corner keeps the target
# and the guard band, or what it had if it had less; every hold endpoint at
# the fast corner keeps the hold target, or what it had if it had less.
set setup_floor [expr {$::env(SWAP_SETUP_TARGET_PS) + $::env(SWAP_GUARD_PS)}]
set hold_floor $::env(SWAP_HOLD_TARGET_PS)
set margins $::env(SWAP_ROUND_MARGINS_PS)
set epsilon 0.05
puts [format "swap: setup floor %.1f ps at the slow corner (target %.1f + guard %.1f), hold floor %.1f ps at the fast corner" \
  $setup_floor $::env(SWAP_SETUP_TARGET_PS) $::env(SWAP_GUARD_PS) $hold_floor]
report_figures swap_start

# the twin table of eco/vt_table.py
set twin [dict create]
set saved [dict create]
set lost [dict create]
set channel [open $::env(SWAP_TABLE)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] cell higher leakage delay
  dict set twin $cell $higher
  dict set saved $cell $leakage
  dict set lost $cell [expr {max($delay, 0.1)}]
}
close $channel
if {[dict size $twin] == 0} {
  error "swap: the twin table $::env(SWAP_TABLE) is empty"
}
foreach cell [dict values $twin] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "swap: the twin $cell has no LEF view in the database"
  }
}

# cells that stay as they are
# The clock network: every cell from a clock port to the registers' clock
# pins, buffers, inverters, clock gates and test-mode clock logic.
proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|SDFL|SDFH)} [$master getName]]
}
set clock_cells [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend frontier [$port getNet]
    }
  }
}
set seen_nets [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}
puts "swap: [dict size $clock_cells] cells in the clock network stay"

set kept_patterns $::env(SWAP_KEEP_PATTERNS)
set candidates {}
set kept [dict create clock 0 dont_touch 0 pattern 0 rvt 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    dict incr kept clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  set plain [string map {\\ ""} $name]
  set matched 0
  foreach pattern $kept_patterns {
    if {[string match $pattern $plain]} {
      set matched 1
      break
    }
  }
  if {$matched} {
    dict incr kept pattern
    continue
  }
  if {[string match *_R [$master getName]]} {
    dict incr kept rvt
    continue
  }
  if {![dict exists $twin [$master getName]]} {
    dict incr kept other
    continue
  }
  lappend candidates $inst
}
puts "swap: [llength $candidates] candidates; kept: $kept"

# slack of a cell: the worst setup slack over its signal pins
proc inst_slack {inst} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# endpoints below a floor, with their slack
proc ends_below {side corner floor} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $floor \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end [list $slack $path]
    }
  }
  return $ends
}

# The database's name of a timer's instance: the two escape brackets apart.
proc db_name {instance} {
  return [[sta::sta_to_db_inst $instance] getName]
}

proc path_cells {path} {
  set cells {}
  foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [db_name [get_property $pin instance]]
  }
  return [lsort -unique $cells]
}

# cells whose input pins load the nets of a path
proc path_loads {path} {
  set loads {}
  foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend loads [db_name [get_property $load instance]]
    }
  }
  return [lsort -unique $loads]
}

# electrical limits: slew and capacitance violators, by pin
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set limit_start [llength [limit_violators]]
puts "swap: $limit_start slew or capacitance violators at the start"

set before_setup [ends_below max slow $setup_floor]
set before_hold [ends_below min fast $hold_floor]

puts "swap: at the start [dict size $before_setup] setup endpoints below the setup floor and [dict size $before_hold] hold endpoints below the hold floor"

# swapped cells: their master before the swap, the round, and the score
set original [dict create]
set history [dict create]
set score [dict create]
set locked [dict create]

proc swap_to {inst master_name} {
  if {![replace_cell [$inst getName] $master_name]} {
    error "swap: [$inst getName] could not take $master_name"
  }
}

proc revert {name} {
  global history locked block
  set inst [$block findInst $name]
  set steps [dict get $history $name]
  swap_to $inst [lindex $steps end]
  set steps [lrange $steps 0 end-1]
  if {[llength $steps]} {
    dict set history $name $steps
  } else {
    dict unset history $name
  }
  dict set locked $name 1
}

# violations: endpoints that fell below the floor, or below their start if
# they started under it
proc violations {side corner floor before} {
  global epsilon
  set found {}
  dict for {end entry} [ends_below $side $corner $floor] {
    lassign $entry slack path
    set bound $floor
    if {[dict exists $before $end]} {
      set bound [expr {min($floor, [lindex [dict get $before $end] 0])}]
    }
    if {$slack < $bound - $epsilon} {
      lappend found [list $end $slack [expr {$bound - $slack}] $path]
    }
  }
  return $found
}

# drivers of the other inputs of the path's cells: the timer carries the
# worst slew of all inputs to a cell's output
proc side_drivers {path} {
  set drivers {}
  foreach point [lrange [$path points] 1 end] {
    set pin [$point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    foreach input [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        lappend drivers [db_name [get_property $driver instance]]
      }
    }
  }
  return [lsort -unique $drivers]
}

# registers whose clock pins share a net with the path's start or end
# register: a swapped register's clock pin loads the clock leaf a little
# differently, which moves the leaf's arrival
proc leaf_registers {path} {
  set regs {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"] {
      if {![llength [get_property $clock_pin clocks]]} {
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
        lappend regs [db_name [get_property $load instance]]
      }
    }
  }
  return [lsort -unique $regs]
}

# Each violation reverts this round's swaps on its worst path, lowest score
# first, until their estimated delay covers twice the deficit. Where the path
# holds none, it reverts all swaps near the path: cells that load its nets,
# drive its cells' other inputs (whose slew the timer carries on) or share
# the clock leaf of its start or end register, this round's first, then any
# round's. Where there are none, earlier rounds' swaps on the path, as the
# first.
proc mend {side corner floor before round} {
  global history score lost block
  for {set pass 1} {$pass <= 40} {incr pass} {
    set found [violations $side $corner $floor $before]
    if {![llength $found]} {
      return $pass
    }
    set reverted 0
    foreach violation $found {
      lassign $violation end slack deficit path
      set cells [path_cells $path]
      set pool {}
      set whole 0
      foreach name $cells {
        if {[dict exists $history $name] && [dict get $score $name round] == $round} {
          lappend pool $name
        }
      }
      set near [concat [path_loads $path] [leaf_registers $path] [side_drivers $path]]
      foreach this_round {1 0} {
        if {[llength $pool]} {
          break
        }
        set whole 1
        foreach name $near {
          if {[dict exists $history $name] && (!$this_round || [dict get $score $name round] == $round)} {
            lappend pool $name
          }
        }
      }
      if {![llength $pool]} {
        set whole 0
        foreach name $cells {
          if {[dict exists $history $name]} {
            lappend pool $name
          }
        }
      }
      set pool [lsort -increasing -command {apply {{a b} {
        global score
        expr {[dict get $score $a value] < [dict get $score $b value] ? -1 : 1}
      }}} $pool]
      set covered 0.0
      foreach name $pool {
        if {![dict exists $history $name]} {
          continue
        }
        set master [[[$block findInst $name] getMaster] getName]
        set previous [lindex [dict get $history $name] end]
        set cost [dict get $lost $previous]
        revert $name
        incr reverted
        set covered [expr {$covered + $cost}]
        if {!$whole && $covered >= 2 * $deficit} {
          break
        }
      }
    }
    puts "swap: round $round $side pass $pass: [llength $found] endpoints below their floor, $reverted cells reverted"
    if {$pass >= 6} {
      foreach violation [lrange $found 0 5] {
        lassign $violation end slack deficit path
        puts [format "swap:   %s slack %.3f deficit %.3f start %s" $end $slack $deficit [get_full_name [get_property $path startpoint]]]
      }
    }
    if {$reverted == 0} {
      foreach violation [lrange $found 0 4] {
        lassign $violation end slack deficit path
        puts [format "swap: unresolved %s slack %.2f deficit %.2f, path cells %s" $end $slack $deficit [lrange [path_cells $path] 0 5]]
        set leaf [leaf_registers $path]
        set swapped_leaf 0
        foreach name $leaf { if {[dict exists $::original $name]} { incr swapped_leaf } }
        puts "swap:   leaf registers [llength $leaf], ever swapped $swapped_leaf: [lrange $leaf 0 3]"
        puts "swap:   path loads [llength [path_loads $path]]"
      }
      error "swap: round $round: [llength $found] $side violations with no swapped cell to revert, first [lindex $found 0 0]"
    }
  }
  error "swap: round $round: $side violations remain after 40 passes"
}

set round 0
foreach margin $margins {
  incr round
  set eligible {}
  foreach inst $candidates {
    set name [$inst getName]
    if {[dict exists $locked $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $twin $master]} {
      continue
    }
    set slack [inst_slack $inst]
    if {$slack < $setup_floor + $margin} {
      continue
    }
    lappend eligible [list $inst $master [expr {[dict get $saved $master] / [dict get $lost $master]}]]
  }
  set eligible [lsort -real -decreasing -index 2 $eligible]
  foreach entry $eligible {
    lassign $entry inst master value
    set name [$inst getName]
    dict lappend history $name $master
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    dict set score $name [dict create round $round value $value]
    swap_to $inst [dict get $twin $master]
  }
  set setup_passes [mend max slow $setup_floor $before_setup $round]
  set hold_passes [mend min fast $hold_floor $before_hold $round]
  set count 0
  dict for {name info} $score {
    if {[dict get $info round] == $round && [dict exists $history $name]} {
      incr count
    }
  }
  puts [format "swap: round %d, margin %s ps: %d eligible, %d kept after %d setup and %d hold passes" \
    $round $margin [llength $eligible] $count $setup_passes $hold_passes]
}

# Greedy rounds: the candidates left, by leakage saved per ps lost, each
# swapped alone and kept only if its own pins, the outputs of the cells that
# drive it and the outputs of the cells that it drives all keep the floor,
# or what they had where they had less. The timer updates after each swap.
proc neighbour_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {([$term isInputSignal] && [$other isOutputSignal]) || ([$term isOutputSignal] && [$other isInputSignal])} {
        foreach out [[$other getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pins [sta::find_pin [[$other getInst] getName]/[[$out getMTerm] getName]]
          }
        }
      }
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    lappend slacks [expr {[string is double -strict $slack] ? $slack : 1e30}]
  }
  return $slacks
}

set greedy_passes $::env(SWAP_GREEDY_PASSES)
for {set pass 1} {$pass <= $greedy_passes} {incr pass} {
  incr round
  set eligible {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin $master]} {
      continue
    }
    if {[inst_slack $inst] < $setup_floor + [dict get $lost $master]} {
      continue
    }
    lappend eligible [list $inst $master [expr {[dict get $saved $master] / [dict get $lost $master]}]]
  }
  set eligible [lsort -real -decreasing -index 2 $eligible]
  set kept_count 0
  foreach entry $eligible {
    lassign $entry inst master value
    set pins [neighbour_pins $inst]
    set before [pin_slacks $pins]
    swap_to $inst [dict get $twin $master]
    set good 1
    foreach old $before new [pin_slacks $pins] {
      if {$new < min($setup_floor, $old) - $epsilon} {
        set good 0
        break
      }
    }
    if {!$good} {
      swap_to $inst $master
      continue
    }
    set name [$inst getName]
    dict lappend history $name $master
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    dict set score $name [dict create round $round value $value]
    incr kept_count
  }
  set setup_passes [mend max slow $setup_floor $before_setup $round]
  set hold_passes [mend min fast $hold_floor $before_hold $round]
  set count 0
  dict for {name info} $score {
    if {[dict get $info round] == $round && [dict exists $history $name]} {
      incr count
    }
  }
  puts [format "swap: round %d, greedy: %d eligible, %d passed the local check, %d kept after %d setup and %d hold passes" \
    $round [llength $eligible] $kept_count $count $setup_passes $hold_passes]
}

# A new slew or capacitance violator reverts its driver.
for {set pass 1} {$pass <= 10} {incr pass} {
  set pins [limit_violators]
  set reverted 0
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set name [db_name [get_property $driver instance]]
      if {[dict exists $history $name]} {
        revert $name
        incr reverted
      }
    }
  }
  puts "swap: limits pass $pass: [llength $pins] slew or capacitance violators, $reverted drivers reverted"
  if {$reverted == 0} {
    break
  }
}
if {[llength $pins] > $limit_start} {
  error "swap: [llength $pins] slew or capacitance violators, against $limit_start at the start"
}
set setup_left [violations max slow $setup_floor $before_setup]
set hold_left [violations min fast $hold_floor $before_hold]
if {[llength $setup_left] || [llength $hold_left]} {
  error "swap: [llength $setup_left] setup and [llength $hold_left] hold endpoints below their floor at the end"
}

# what changed
set by_flavour [dict create]
set by_unit [dict create]
dict for {name steps} $history {
  set inst [$block findInst $name]
  set from [lindex $steps 0]
  set to [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $from -> from_vt
  regexp {_ASAP7_75t_(\w+)$} $to -> to_vt
  dict incr by_flavour "$from_vt>$to_vt"
  set plain [string map {\\ ""} $name]
  set unit [lindex [split $plain .] 0]
  if {[string match g_bank* $unit]} {
    set unit [join [lrange [split $plain .] 0 1] .]
  } elseif {[llength [split $plain .]] == 1} {
    set unit "(repair and ECO cells)"
  }
  dict incr by_unit $unit
}
puts "swap: [dict size $history] cells swapped; by flavour: $by_flavour"
foreach unit [lsort [dict keys $by_unit]] {
  puts [format "swap: unit %-28s %6d" $unit [dict get $by_unit $unit]]
}
set out [open $::env(SWAP_LIST) w]
puts $out "# cell\tmaster before\tmaster after, written by eco/vt_swap.tcl"
foreach name [lsort [dict keys $history]] {
  puts $out "$name\t[lindex [dict get $history $name] 0]\t[[[$block findInst $name] getMaster] getName]"
}
close $out

report_figures swap_end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew}
report_power -corner slow
write_db $::env(OUTPUT_DB)
