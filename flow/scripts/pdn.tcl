set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rows, M5 and M6 spread the current over the cells and
# macros, and M7 to M9 carry it from the bumps. M8 and M9 hold no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.0

# The kit's rules want wider cut spacing between M6 and M7 and between M8 and
# M9 than the default via arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# Their supply pins are M4 bars across the whole macro. Closer M5 straps
# over them take the macro current up to M6. The straps and their vias keep
# 1 um from both long edges of a macro, because the router reaches the
# signal pins on the pin edge from the side on M4 and needs that room for its
# vias. Six pairs fit between the edges.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 1.0 -number_of_straps 6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_DEF)]} {
  write_def $::env(OUTPUT_DEF)
}
