# Leakage of every instance at one corner, from the timer's power report, on
# a finished layout and its extracted wires. Writes instance, master and
# leakage in watts, one line each, for checks/leakage.py. Cells without a
# signal pin (taps, fillers, decaps) are left out.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(LEAKAGE_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)

set block [ord::get_db_block]
with_output_to_variable text {report_power -instances [get_cells *] -digits 6}
set out [open $::env(OUTPUT_TABLE).part w]
puts $out "# instance\tmaster\tleakage_w, from the timer's power report at the $::env(LEAKAGE_CORNER) corner (flow/scripts/leakage.tcl)"
set rows 0
foreach line [split $text \n] {
  if {![regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "leakage: the report names $name, which the database lacks"
  }
  # taps, fillers and decaps have no signal pin and no timing view
  set signal 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  puts $out "$name\t[[$inst getMaster] getName]\t$leakage"
  incr rows
}
close $out
if {$rows == 0} {
  error "leakage: no instance row in the power report"
}
file rename -force $::env(OUTPUT_TABLE).part $::env(OUTPUT_TABLE)
puts "leakage: $rows instances at the $::env(LEAKAGE_CORNER) corner"
