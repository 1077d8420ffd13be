# clock periods
set core_period 909
set register_period 10000
set tap_period 20000
set core_ports_timed 1
set clocks_in_phase 0

# Functional mode holds the scan enable and the test mode pin low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/coriander_interfaces.sdc
