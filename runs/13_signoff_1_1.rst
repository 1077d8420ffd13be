Whole sign-off run of release 1.1: SIGNOFF PASS for both configurations
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit f714c4f, with build/ linked to an empty cache folder. It rebuilt release 1.0 from synthesis to GDS, applied the ECO of release 1.1 to its final database (synthesis of the patched RTL, eco/cones.py, eco/eco.tcl, the final stage and the GDS), ran the sign-off command on both configurations with the own checks after each, built the hand-off views from the ECO's layout and checked them against it. The first call of the target stopped at once, because the sign-off command refuses ``--release`` and ``--record`` together, and the second call took the build as the first had left it, with nothing to rebuild. The second call took 59.5 minutes on 15 cores.

The final DEF of release 1.0 is byte for byte that of run 11 (commit 2a11cbf), and the ECO's final DEF is byte for byte the one of the working build on which runs/12_eco_disable_bits.rst took its figures.

::

   signoff run signoff/coriander.toml --record
   SIGNOFF PASS coriander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_eco.toml --record
   PASS  frozen       7 of 7 items passed, 475 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  rtl          6 of 6 items passed, 534 s
   PASS  slack        84 of 84 items passed, 806 s
   SIGNOFF PASS coriander-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``coriander``)
     - release 1.1 (``coriander-eco``)
   * - setup slack at SS (func, capture, mbist)
     - +34.5 ps
     - +18.4 ps, a bank 1 tag macro to ``g_bank[1].bank.result_snap[80]``
   * - hold slack at FF (func, capture, mbist)
     - +4.6 ps
     - +5.1 ps
   * - shift, SS and FF
     - setup +0.79 ns, hold +8.4 ps
     - setup +0.79 ns, hold +5.9 ps
   * - ECO against release 1.0 (frozen check)
     -
     - 675 cells added (goal at most 1,000), 81 removed, none moved, 3,729 nets routed again; ports, pins, pin order, outline and clock tree kept
   * - placed cells, synthesized cells, utilization
     - 91,516, 70,135, 69.42%
     - 92,110, 71,166, 69.57%
   * - power at TT, workload
     - 97.51 mW
     - 97.65 mW, of which macros 53.67 mW
   * - static IR drop at the workload's power (limit 2.4%)
     - VDD 1.46%, VSS 1.54%
     - VDD 1.46%, VSS 1.54%
   * - DRC, LVS, router violations
     - 0 beyond the stock rules, pass, 0
     - 0 beyond the stock rules, pass, 0
   * - bench (throughput, latency, MBIST)
     - 2, 2 and 2 a cycle, 6 and 3 cycles, 1,398 cycles
     - the same, with the twelfth run ``disable``
   * - coverage, mutants
     - 99.8% and 99.5%, 30 of 30 and 20 of 20
     - 99.8% and 99.5%, 30 of 30 and 20 of 20
   * - clock skew over all ``clk`` registers at SS
     - 28.7 ps
     - 131.1 ps (see below)

The own checks passed on both netlists. On release 1.1: scan shift through all 24 chains (17,011 flops, 746 shift cycles, chains 0, 8, 9, 12 and 14 inverted), the four-state reset check on the patched RTL and on the netlist, memory BIST through the TAP in 1,406 core cycles with 28 of 28 macros passing, the cell mix (9.9% SLVT of 92,110 cells, hold buffers 5.03% of cell area) and the scan structure (chains of 708 to 714 flops, spread 0.84%, 2 of 2 crossings with a lockup latch). The views of the ECO's layout passed both view checks: the abstract with all 726 pins and 4,598,299 routed shapes covered, and the timing models within 1.71 ps of flat timing at SS, TT and FF.

The clock skew over all ``clk`` registers rose from 28.7 to 131.1 ps, and comes from three of the new registers alone (``g_bank[0].bank.disabled[0]``, ``[1]`` and ``[5]``). The ECO gave each new register the nearest last-level leaf of its neighbour's clock branch, and for these three that was ``clknet_leaf_6_clk``, a leaf that otherwise clocks three clock gates and so arrives about 100 ps early. The registers are not on port paths, so the sign-off bound on port registers holds (12.8 ps at SS), and their paths meet setup and hold. The ECO should pick the leaf of the nearest register instead. This was found after the run and is not changed in release 1.1.

Release run
-----------

``signoff run signoff/coriander_eco.toml --release --out build/signoff-release-eco`` then ran in the same checkout on the same build, with the release bars and nothing open. It took 30 minutes, and its record check found the figures that the whole run had written to runs/signoff.csv.

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: CI from a fresh clone, which is recorded in the README, and a release run of ``signoff/coriander.toml``, whose release run is run 11's and whose figures this run recorded unchanged.
