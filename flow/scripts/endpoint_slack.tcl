# Setup slack at the slow corner of given endpoints, as a layout stage sees
# it: the flow's constraints and the stage's own extraction. Reads one
# endpoint a line from ENDPOINTS and writes endpoint and slack (ps), or NA
# where the name is not found, to OUTPUT_TABLE.
set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)

set in [open $::env(ENDPOINTS)]
set out [open $::env(OUTPUT_TABLE) w]
set found 0
while {[gets $in end] >= 0} {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports -quiet $end]
  }
  if {$pin eq ""} {
    puts $out "$end\tNA"
    continue
  }
  puts $out "$end\t[get_property $pin slack_max]"
  incr found
}
close $in
close $out
puts "endpoint_slack: $found endpoints timed"
