# Each corner's model is written in a session of its own with that corner's
# libraries alone, because with several corners loaded a model takes some of
# the slow corner's figures (its minimum_period, runs/08_views.rst).
read_db $::env(INPUT_DB)
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)

# The model constraints must set no driving cell on the ports, because the
# top times its own drivers into the block.
set constraints [open $::env(MODEL_SDC)]
set text [read $constraints]
close $constraints
if {[regexp -line {^\s*set_driving_cell\M} $text]} {
  error "timing_model: $::env(MODEL_SDC) sets a driving cell"
}
read_sdc $::env(MODEL_SDC)

report_checks -path_delay min_max -group_path_count 1 -format end
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(MODEL_CORNER) -cell_name $::env(DESIGN_NAME) $::env(OUTPUT_LIB)

# The model carries the standard cells' leakage at its corner, from the
# timer's power report: the total less the macros, whose power the
# specification gives apart. It goes into the cell group beside its area.
with_output_to_variable text {report_power -digits 6}
set total ""
set macro ""
foreach line [split $text \n] {
  if {[regexp {^\s*Total\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> internal switching leakage]} {
    set total $leakage
  }
  if {[regexp {^\s*Macro\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> internal switching leakage]} {
    set macro $leakage
  }
}
if {$total eq "" || $macro eq ""} {
  error "timing_model: no total or macro leakage in the power report"
}
set cells_pw [expr {($total - $macro) * 1e12}]
set channel [open $::env(OUTPUT_LIB)]
set model [read $channel]
close $channel
if {![regexp -indices -line {^(\s*)area : [-0-9.eE+]+;\s*$} $model where]} {
  error "timing_model: no area line in $::env(OUTPUT_LIB)"
}
set line_end [lindex $where 1]
regexp -line {^(\s*)area :} [string range $model [lindex $where 0] $line_end] -> indent
set model "[string range $model 0 $line_end]\n${indent}cell_leakage_power : [format %.1f $cells_pw];[string range $model [expr {$line_end + 1}] end]"
set channel [open $::env(OUTPUT_LIB) w]
puts -nonewline $channel $model
close $channel
puts [format "timing_model: standard-cell leakage %.4f mW at the %s corner" [expr {$cells_pw / 1e9}] $::env(MODEL_CORNER)]

