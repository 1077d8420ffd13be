set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SETRC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port registers
# A register wired to a port through buffers or inverters alone starts at
# that port and holds still through global placement, so that it ends up
# beside the port. Registers behind a decoder, such as the one-hot ID
# selects, are left to timing, which wants them near the tracking buffer.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc registers {net forward} {
  set found {}
  foreach term [$net getITerms] {
    if {$forward != [$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_register $inst]} {
      if {!$forward || [[$term getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {![is_repeater $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {[$other isInputSignal] != $forward && $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
        lappend found {*}[registers $other_net $forward]
      }
    }
  }
  return [lsort -unique $found]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
    continue
  }
  if {[lsearch -exact {clk reg_clk tck rst_n reg_rst_n scan_en test_mode} [$port getName]] >= 0} {
    continue
  }
  foreach inst [registers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]] {
    dict lappend pins [$inst getName] [centre [$port getBBox]]
  }
}

set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]
set held {}
dict for {name places} $pins {
  set inst [$block findInst $name]
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "place: [llength $held] port registers held at their ports"

# global placement
# The placer's congestion estimate keeps the same capacity reserve as global
# routing, so that it spreads cells wherever the reserve would overflow.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The density caps over the macro groups steer global placement alone. The
# legalizer would count the taps under them as blocked, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
detailed_placement
improve_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay min -sort_by_slack -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
