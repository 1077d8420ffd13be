# clock periods
# The tester drives all three clocks at 10 ns while it shifts.
set core_period 10000
set register_period 10000
set tap_period 10000
set core_ports_timed 0
set clocks_in_phase 1

# Shift holds the scan enable and the test mode pin high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/coriander_interfaces.sdc
