Whole sign-off run of release 1.4: SIGNOFF PASS for all five configurations
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one call from a clean checkout of commit 2a33f1d, with build/ linked to an empty cache folder, and exited 0 after 166 minutes on 15 cores (CI ran beside it for its first 27 minutes). It rebuilt release 1.0 from synthesis to GDS, applied the ECO of release 1.1, the threshold-voltage swap of release 1.2, the spare stage of release 1.3 and the metal stage of release 1.4, and ran the sign-off command on the five configurations with the own checks after each. All five ended in SIGNOFF PASS. The target then ran the leakage report of 1.2 to 1.4 against 1.1, the equivalence runs of 1.2 against 1.1, of 1.3 against 1.2 and of 1.4 against 1.3, the clock report, the views of the 1.4 layout and the view checks, and compared the five final DEFs with runs/def_checksums.txt, all passing. No step was run by hand.

::

   signoff run signoff/coriander.toml --record
   SIGNOFF PASS coriander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_eco.toml --record
   SIGNOFF PASS coriander-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_leakage.toml --record
   SIGNOFF PASS coriander-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_spare.toml --record
   SIGNOFF PASS coriander-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_metal.toml --record
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          6 of 6 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS coriander-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   SCAN SHIFT PASS (24 of 24 chains, 17012 flops, 746 shift cycles)
   MBIST PASS (1406 core cycles, 28 of 28 macros)
   SCAN STRUCTURE PASS (24 chains, 17012 flops, spread 0.84%, 2 crossings)
   SPARE CELLS PASS (41 full groups of 46 left, logic within 61.99 um of one)
   LEAKAGE PASS (slow 0.4296 mW, 26.0% of 1.6534 mW)
   EQUIVALENT (mode strict)          the 1.4 final netlist, bit 14 held at 0, against 1.3's
   ABSTRACT LEF PASS (726 pins, 4607618 routed shapes on M1 to M8, 172575 components)
   TIMING MODEL PASS (slow corner, 2408 flat figures of 724 ports)
   INTEGRATION NOTES PASS (13 sections needed, 4 include files, 0 rules failed)
   build/coriander_metal/6_final.def: OK

The five final DEFs are byte for byte those of the working build on which runs/18_metal_eco.rst took its figures; the first four are those of release 1.3's run (runs/17_signoff_1_3.rst), so releases 1.0 to 1.3 rebuild as released. Every figure of the 1.4 configuration equals that of the working build's run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``coriander-spare``)
     - release 1.4 (``coriander-metal``)
   * - setup slack at SS (func, capture, mbist)
     - +20.1 ps
     - +20.0 ps, a bank 1 tag macro to ``g_bank[1].bank.result_snap[80]``, as in 1.3
   * - hold slack at FF (every mode)
     - +6.2 ps
     - +6.3 ps, a shift path into the scan input of ``g_bank[0].bank.disabled[1]``, as in 1.3
   * - shift, SS and FF
     - setup +0.73 ns, hold +6.2 ps
     - setup +0.73 ns, hold +6.3 ps
   * - setup endpoints within 25 ps and within 50 ps of zero at SS, over func, capture and mbist
     - 1 and 1,060 of 37,459
     - 1 and 1,068 of 37,461
   * - clock skew of the ``clk`` registers and of the port registers at SS (sign-off)
     - 28.5 ps, 12.8 ps
     - 28.5 ps, 12.8 ps
   * - skew of all ``clk`` registers at SS, and the new register against their mean (``make clock-report``)
     - 32.1 ps
     - 32.1 ps; ``spare_x394_y016_flop`` 5.3 ps before the mean
   * - power at TT on the workload
     - 95.25 mW
     - 95.26 mW
   * - IR drop at the workload's power, worst rail
     - 1.53%
     - 1.53%
   * - standard-cell leakage at SS (``make leakage-report``)
     - 0.4296 mW, 26.0% of 1.1's
     - 0.4296 mW, 26.0% of 1.1's
   * - cells added, moved, removed, resized; nets rerouted
     - 511, 0, 0, 0; 463
     - 0, 0, 0, 0; 163
   * - router violations, DRC markers beyond the stock rules, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - placed cells, utilization
     - 92,621, 69.76%
     - 92,621, 69.76%
   * - SLVT share, hold buffers' share of cell area (own cell mix)
     - 1.7%, 5.01%
     - 1.7%, 5.01%
   * - coverage of lines and branches; mutants of the default draw
     - 99.8%, 99.5% (1.1's bench); 30 of 30, 20 of 20
     - 914 of 916, 379 of 381 (the 1.4 bench on the 1.4 RTL); 30 of 30, 20 of 20

Goals of the 1.4 configuration: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 against at most 0, ``power_mw`` 95.26 against 97.65, and the throughput, latency and MBIST goals of the limits met (2.0 predictions, verifications and updates per cycle with bit 14 at 0, prediction within 6 cycles, squash within 3, MBIST in 1,398 cycles in the RTL bench). Sign-off's equiv check against the 1.4 synthesized netlist and its rtl check against the 1.4 RTL matched the new register, ``reg_port.alloc_disable`` in both and ``spare_x394_y016_flop`` in the layout, without a setting.

The own checks on the 1.4 netlist and DEF: scan shift through all 24 chains (17,012 flops), the four-state reset check on the 1.4 RTL and the netlist, MBIST through the TAP in 1,406 cycles with 28 of 28 macros passing, the cell mix above, the scan structure (chains of 708 to 714 flops, the 45 unused spare flops off every chain, the used one on chain 4) and the spare cell check with the edit list. The timing models of the 1.4 views passed against flat timing at SS, FF and TT.

Release run
-----------

``signoff run signoff/coriander_metal.toml --release --out build/signoff-release-metal`` then ran in the same checkout on the same build, at commit b22d441, which adds the recorded figures to runs/signoff.csv and changes nothing else. It took 30 minutes, with the release bars and nothing open, and its record check found the figures that the whole run had written to runs/signoff.csv.

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

.ci/run passed from a fresh clone of 2a33f1d with an empty HOME in 26.6 minutes, beside the whole run above on the same 15 cores: the function checks of the five configurations, the 1.0 flow with its gates, the ECO, swap, spare and metal stages each with the gate on slack and router violations, the spare cell checks of 1.3 and 1.4 and the three equivalence runs. A run at eaf63b0, with the machine nearly to itself, took 27.8 minutes. CI stays under 30 minutes, so the metal stage runs in CI as well as in ``make signoff``.

Planted faults
--------------

``make check-faults`` ran as a whole in the same checkout on the same build (commit b22d441, all five releases built), and exited 0. Every script caught every fault that it plants, 91 in all:

::

   floorplan check faults: 6 caught
   scan shift check faults: 3 caught
   reset X check faults: 3 caught
   memory BIST check faults: 3 caught
   cell mix check faults: 3 caught
   scan structure check faults: 6 caught
   abstract check faults: 6 caught
   timing model check faults: 6 caught
   integration notes check faults: 19 caught
   leakage faults: 5 caught
   swap equivalence faults: 1 caught
   spare cell check faults: 11 caught
   spare equivalence faults: 2 caught
   metal spare cell check faults: 13 caught
   metal equivalence faults: 4 caught

A first whole run on the working build stopped at the leakage faults, which copy the 1.2 leakage tables that only ``make leakage-report`` writes; ``check-faults`` now builds them first. The scan shift, reset and MBIST faults are planted in release 1.0's netlist, as the target defines them, and the abstract and timing model faults in the 1.4 views.

What failed or went unchecked
-----------------------------

- Nothing failed in this run. A first clean run of commit eaf63b0 was stopped after 20 minutes, at the 1.0 sign-off, because the bench changed (the TAP case for the survivor of the draw of seed 10); the run above started again from an empty build.
- The project's own equivalence run on the 1.1 netlist against the patched RTL (``make eco-equivalence``) was not run again; it ended with no answer before.
