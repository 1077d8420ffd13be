Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 2ced6ef, with build/ linked to an empty cache folder. The layout was built there by ``make final gds`` from synthesis on, and its synthesized netlist, final DEF and final netlist were byte for byte those of the working build. The run took 49 minutes on 15 cores.

::

   FAIL  constrained  32 of 33 items passed, 2944 s
           fail crossings/shift: clk to reg_clk: no bound on the paths to reg_port.ack_sync.stage$_SDFF_PP0_/D,
           reg_port.rdata[0]$_SDFFE_PP0P_/D and 31 more; clk to tck: no bound on the paths to
           tap.status_sync.stage[0]$_SDFF_PP0_/D ... and 27 more; reg_clk to clk: no bound on the paths to
           reg_port.accuracy_threshold[0]$_SDFFE_PP0P_/D ... and 100 more; tck to clk: no bound on the paths to
           mbist.start_sync.stage$_SDFF_PP0_/D
           note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without
           -allow_paths override it
   SIGNOFF FAIL coriander (not signed off): 27 passed; failed: constrained

Cause
-----

Shift now times the three clocks as synchronous, so that the chain crossings through the lockup latches are checked for hold at FF. The functional crossings then became ordinary paths between the clocks, and 102 of them failed hold at FF by up to 156 ps (reg_port's held write data into the core's registers, whose clock arrives 140 ps later). They end on the D pins of scan flops, which take their scan input while scan_en is high, so the shift constraints made them false. A false path also removes the setup bound, and sign-off wants every crossing bounded by ``set_max_delay -ignore_clock_latency`` in every mode.

Fix
---

In shift the functional crossings into scan D pins keep a bound of one period and lose only their hold check, as the crossings have in the other modes (commit 2a11cbf). The chain crossings to SI pins and lockup latches stay timed for setup and hold. The change touches the shift constraints alone, so the layout stays as it was.

Figures of this run
-------------------

Every other check passed. The layout is the one that the next run signs off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (func, capture, mbist)
     - +34.5 ps, ``rob_id_0[2]`` to the trainer's lane 0 valid
   * - hold slack at FF (func, capture, mbist)
     - +4.6 ps, ``lsu_valid[0]`` to a read select of verification
   * - shift at SS and FF
     - setup +2.71 ns (``scan_in[11]`` to the TAP's ``tdo`` register), hold +8.4 ps on a chain hop in the tracking buffer
   * - power at TT, workload
     - 97.5 mW, of which macros 53.7 mW
   * - static IR drop at the workload's power
     - VDD 1.46%, VSS 1.54% (limit 2.4%)
   * - placed cells, utilization
     - 91,516, 69.4% (die 34,249 um2, goal at most 34,250)
   * - DRC, LVS, routing
     - no marker beyond the 17 rules that stock blocks break, LVS clean, no router violation
   * - coverage, mutants
     - 99.8% lines, 99.5% branches, 30 of 30 and 20 of 20 control mutants caught

The own checks ran on the same netlist and DEF by hand and passed (scan shift, reset on the netlist, memory BIST in 1,406 core cycles, cell mix at 9.8% SLVT and 5.03% hold buffers, scan structure), and so did both view checks (runs/09_views.rst).
