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
