read_db $::env(INPUT_DB)
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)
read_sdc $::env(MODEL_SDC)
report_checks -path_delay min_max -group_path_count 1 -format end
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(MODEL_CORNER) -cell_name $::env(DESIGN_NAME) $::env(OUTPUT_LIB)
