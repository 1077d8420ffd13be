# clock periods
set core_period 909
set register_period 10000
set tap_period 20000
set core_ports_timed 1

# Memory BIST holds the scan enable and the test mode pin low.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The BIST active bit selects the sequencer at every macro wrapper. Its
# register drives it from QN, so 0 there holds the muxes on BIST.
set_case_analysis 0 [get_pins {mbist.bist[11]*/QN}]

source constraints/coriander_interfaces.sdc
