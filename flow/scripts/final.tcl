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
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]

# checks of the finished block
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "final: $unrouted signal nets have no wire"
}
check_antennas

# Every port that switches meets a buffer or an inverter before any logic.
set bare {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach term [$net getITerms] {
    if {![regexp {^(BUF|INV|TIE)} [[[$term getInst] getMaster] getName]]} {
      lappend bare [$port getName]
      break
    }
  }
}
if {[llength $bare]} {
  error "final: [llength $bare] ports meet logic without a buffer: [lrange $bare 0 9]"
}

# The chain order is traced from the finished netlist, hold buffers and all.
set chains [trace_chains $block]
report_chains $chains
write_chains $chains $::env(SCAN_CHAINS)

# layout and netlist
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT_VERILOG)

# parasitics and timing on the extracted wires
extract_for_timing $::env(OUTPUT_SPEF)
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_figures final

write_db $::env(OUTPUT_DB)
