# Worst setup and hold slack of the paths through each net that a metal ECO
# touched, at one corner, on the flow's extraction. A net that the layout
# does not hold is written as NA, so that before and after line up.
read_db $::env(INPUT_DB)
foreach lib $::env(TOUCHED_LIB_FILES) {
  read_liberty $lib
}
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set in [open $::env(TOUCHED_NETS)]
set out [open $::env(OUTPUT_TABLE) w]
puts $out "# net\tdriver\tsetup_ps\thold_ps"
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set driver ""
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver "[get_full_name [sta::db_inst_to_sta [$term getInst]]]/[[$term getMTerm] getName]"
      }
    }
  }
  if {$driver eq ""} {
    puts $out "$name\t-\tNA\tNA"
    continue
  }
  set pin [get_pins $driver]
  puts $out [format "%s\t%s\t%.1f\t%.1f" $name $driver [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $in
close $out
