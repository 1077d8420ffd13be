set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SETRC)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]

# The trunks are routed on M5, which has under half the resistance that the
# platform gives clock wires.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# trees
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)
detailed_placement

# scan reorder by clock leaf
# A shift path between two leaves of the tree keeps no common clock path to
# cover its hold check, while one within a leaf does. The core clock part of
# each chain is therefore regrouped to take the flops of a leaf together,
# leaf after leaf in their order along the chain, which keeps the chain's
# course. A synchronizer's second stage stays behind its first.
source [file join [file dirname [info script]] chains.tcl]

proc leaf_of {inst} {
  return [chain_driver [[$inst findITerm CLK] getNet]]
}

proc scan_load {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && ![catch {chain_successor [[[$term getInst] findITerm Y] getNet]} found]} {
      return $term
    }
  }
  error "cts: no scan load on net [$net getName]"
}

set crossings_before 0
set crossings_after 0
set old_nets {}
dict for {chain members} [trace_chains $block] {
  set start 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[lindex $members $index 1] eq "lockup"} {
      set start [expr {$index + 1}]
    }
  }
  set segment [lmap member [lrange $members $start end] {lindex $member 0}]
  set head_net [[[lindex $segment 0] findITerm SI] getNet]
  set tail_term [scan_load [[[lindex $segment end] findITerm QN] getNet]]

  set groups [dict create]
  set previous_leaf ""
  for {set index 0} {$index < [llength $segment]} {incr index} {
    set inst [lindex $segment $index]
    set unit [list $inst]
    if {[regexp {_sync\.stage} [$inst getName]]} {
      incr index
      lappend unit [lindex $segment $index]
    }
    set leaf [leaf_of $inst]
    if {$leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf [leaf_of [lindex $unit end]]
    dict lappend groups $leaf {*}$unit
  }
  set order [concat {*}[dict values $groups]]
  dict for {leaf group} $groups {
    incr crossings_after
  }

  foreach inst $order {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  set tail [$tail_term getInst]
  set kept [$tail isDoNotTouch]
  $tail setDoNotTouch 0
  $tail_term disconnect
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail_term connect $net
  $tail setDoNotTouch $kept
}

# Buffers that served the old order alone are left without loads.
set dropped 0
foreach net [lsort -unique $old_nets] {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [chain_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
}
set chains [trace_chains $block]
report_chains $chains
write_chains $chains $::env(SCAN_CHAINS)
puts "cts: scan chains cross between clock leaves $crossings_after times, $crossings_before before the reorder; $dropped buffers dropped"

# Port budgets count from the mean arrival of the registers from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder takes the macros' clock pins as sinks of the register
# tree and balances them with the registers, so they need no tree of their
# own. Their arrivals are reported against the registers' at both corners.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc report_macro_balance {} {
  foreach corner {slow fast} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set time [arrival $name $corner]
      if {$time eq ""} {
        continue
      }
      if {[regexp {/(r|w)clk$} $name]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "cts: %s clk arrival at %d registers %.1f to %.1f ps, mean %.1f, at %d macro pins %.1f to %.1f ps" \
      $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
      [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}

puts "cts: tree before repair"
report_macro_balance
report_clock_skew
report_wns
report_tns
report_worst_slack -min

# repair
# Setup first, then hold at both corners with a margin, since routing and
# extraction move hold by a few picoseconds either way.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: timing after repair"
report_macro_balance
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source [file join [file dirname [info script]] timing.tcl]
report_figures cts

write_db $::env(OUTPUT_DB)
