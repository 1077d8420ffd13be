# clock periods
set core_period 909
set register_period 10000
set tap_period 20000
set core_ports_timed 1
set clocks_in_phase 0

# Memory BIST holds the scan enable and the test mode pin low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The BIST select of the macro wrappers is left free, so both settings of
# every wrapper mux are timed at 1.1 GHz, the BIST paths among them. Holding
# it by case analysis on its register's output made the crossing search take
# that register and the reset's fanout for synchronizer stages.

source constraints/coriander_interfaces.sdc
