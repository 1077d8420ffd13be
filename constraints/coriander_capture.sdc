# clock periods
set core_period 909
set register_period 10000
set tap_period 20000
set core_ports_timed 1
set clocks_in_phase 0

# Capture holds the test mode pin high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture holds the scan enable low, so the flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/coriander_interfaces.sdc
