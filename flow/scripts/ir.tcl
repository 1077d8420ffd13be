set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SETRC)

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values for them.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
estimate_parasitics -placement

# Every net toggles at the same rate until the workload gives real activity.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power

# The macros draw the specification's power, as at sign-off, in place of the
# roughly threefold figure that their typical view charges.
set macro_power {fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.2e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUILD_DIR)/$net.vsrc \
    -voltage_file $::env(REPORT_DIR)/ir_$net.csv
}
