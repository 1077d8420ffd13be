# clock periods
set core_period 909
set register_period 10000
set tap_period 20000
set core_ports_timed 1
set clocks_in_phase 0

# The layout flow leaves test_mode and scan_en free, so that it repairs
# setup and hold on the shift paths and the test bypasses together with the
# functional ones. Sign-off holds them in each mode.

source constraints/coriander_interfaces.sdc
