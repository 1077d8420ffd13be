read_db $::env(INPUT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT_SDC)

# The timing model is written from the functional constraints without their
# driving cells, which the model would otherwise count into every arc. A
# command of the written file may run over several lines, so whole commands
# are dropped.
if {[info exists ::env(OUTPUT_MODEL_SDC)]} {
  set source [open $::env(OUTPUT_SDC)]
  set model [open $::env(OUTPUT_MODEL_SDC) w]
  set command ""
  set dropped 0
  while {[gets $source line] >= 0} {
    append command $line \n
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
      incr dropped
    } else {
      puts -nonewline $model $command
    }
    set command ""
  }
  puts -nonewline $model $command
  close $source
  close $model
  puts "mode_sdc: $dropped driving cells left out of $::env(OUTPUT_MODEL_SDC)"
}
