# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros come with a typical view only, so they take 10% on either side
# in place of the 5% that covers the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Budgets count from the mean clock arrival at the registers, which the
# sign-off procedure measures once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]
set tap_reference [at_mean_arrival tck]

# rename, north edge
set rename_inputs [get_ports {ren_valid* ren_pc_* ren_hist_*}]
set rename_outputs [get_ports {ren_ready prd_*}]
if {$core_ports_timed} {
  set_input_delay {*}$core_reference -max 364 $rename_inputs
  set_input_delay {*}$core_reference -min 0 $rename_inputs
  set_output_delay {*}$core_reference -max 364 $rename_outputs
  set_output_delay {*}$core_reference -min 0 $rename_outputs
}

# load/store unit, south edge
set lsu_inputs [get_ports {lsu_valid* lsu_id_* lsu_value_*}]
set lsu_outputs [get_ports {lsu_squash*}]
if {$core_ports_timed} {
  set_input_delay {*}$core_reference -max 409 $lsu_inputs
  set_input_delay {*}$core_reference -min 0 $lsu_inputs
  set_output_delay {*}$core_reference -max 409 $lsu_outputs
  set_output_delay {*}$core_reference -min 0 $lsu_outputs
}

# reorder buffer, west edge
set rob_inputs [get_ports {rob_*}]
if {$core_ports_timed} {
  set_input_delay {*}$core_reference -max 500 $rob_inputs
  set_input_delay {*}$core_reference -min 0 $rob_inputs
}

# core ports in shift
# While the chains shift, the rename, load/store and retire ports carry no
# transfer and have no budget, so they are bounded to one shift period with
# no hold check.
if {!$core_ports_timed} {
  set core_inputs [concat $rename_inputs $lsu_inputs $rob_inputs]
  set core_outputs [concat $rename_outputs $lsu_outputs]
  # no transfer at the core inputs during shift
  set_max_delay $core_period -ignore_clock_latency -from $core_inputs
  # no transfer at the core outputs during shift
  set_max_delay $core_period -ignore_clock_latency -to $core_outputs
  # no hold requirement at the idle core inputs
  set_false_path -hold -from $core_inputs
  # no hold requirement at the idle core outputs
  set_false_path -hold -to $core_outputs
}

# register port, east edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_reference -max 4000 $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs
set_output_delay {*}$register_reference -max 4000 $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# tap, east edge
# The TAP's neighbours take 40% of the TCK period at each end: 8 ns at the
# 20 ns TCK, and 4 ns at the 10 ns TCK that the tester drives while it shifts.
set tap_budget [expr {0.4 * $tap_period}]
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tap_reference -max $tap_budget $tap_inputs
set_input_delay {*}$tap_reference -min 0 $tap_inputs
set_output_delay {*}$tap_reference -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_reference -min 0 [get_ports tdo]

# Scan ports take 20% of the clock period at each end. At the 10 ns shift
# clock that is the 2 ns that the tester needs for its edge placement and
# channel. At the core clock the same share keeps the chain ends and the scan
# enable tree timed at speed wherever the ports are not held by case analysis.
# test_mode is static and has no budget.
set scan_budget [expr {0.2 * $core_period}]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# resets
# rst_n and reg_rst_n are asynchronous. They clear the first synchronizer
# stages and, in test mode, drive the synchronized resets directly, so they
# are bounded to one core period with no hold check.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# reg_rst_n forces reg_ack and reg_rdata low at once, and the requester
# samples them on reg_clk, so these paths get a reg_clk period less the budget.
set_max_delay $register_period -ignore_clock_latency -from $reset_ports -to $register_outputs
# In test mode rst_n forces tdo low at once, and tdo is sampled on tck, so
# this path gets a tck period less the budget.
set_max_delay $tap_period -ignore_clock_latency -from $reset_ports -to [get_ports tdo]
# Hold does not apply to the asynchronous resets.
set_false_path -hold -from $reset_ports

# crossings
# The register port, core and TAP clocks are asynchronous in every mode but
# shift. In shift the tester drives all three in phase at 10 ns, the flops
# take their scan data, and the only paths between the clocks are the chain
# crossings through the lockup latches. Those are timed as synchronous paths
# there, for setup at the slow corner and hold at the fast one, so shift
# takes none of the exceptions below.
if {!$clocks_in_phase} {
  # The register request passes a two-stage synchronizer into clk, and the
  # address, write flag and data are held by the handshake until it is seen.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # Hold does not apply between the asynchronous register port and core clocks.
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  # The core acknowledge passes a two-stage synchronizer into reg_clk, and the
  # read data stand still until the request falls.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # Hold does not apply between the asynchronous core and register port clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  # The BIST start bit passes a two-stage synchronizer into clk.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  # Hold does not apply between the asynchronous tap and core clocks.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # BIST done and the fail flags pass two-stage synchronizers into tck, and the
  # flags stand still once done is set.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  # Hold does not apply between the asynchronous core and tap clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
} else {
  # In shift scan_en is high and every scan flop takes its scan input, so
  # the functional data that reach a scan flop's D pin from another clock are
  # not captured. Those paths keep the crossing's bound of one period and
  # lose their hold check, as in the other modes. The chain crossings reach
  # SI pins and lockup latches, and stay timed for setup and hold.
  foreach capture {clk reg_clk tck} {
    set scan_data_pins {}
    foreach pin [all_registers -clock [get_clocks $capture] -edge_triggered -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_data_pins $pin
      }
    }
    foreach launch {clk reg_clk tck} {
      if {$launch ne $capture && [llength $scan_data_pins]} {
        # functional crossing into a scan flop's D pin, bounded to one period
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $scan_data_pins
        # no capture at a scan flop's D pin while the chains shift, so no hold check
        set_false_path -hold -from [get_clocks $launch] -to $scan_data_pins
      }
    }
  }
}
