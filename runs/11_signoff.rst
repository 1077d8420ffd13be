Fourth whole sign-off run: SIGNOFF PASS
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 2a11cbf, with build/ linked to an empty cache folder. It rebuilt the block from synthesis to GDS, ran the sign-off command, the own checks, built the hand-off views and checked them against the layout. The synthesized netlist, the final DEF and the final netlist were byte for byte those of run 10, since 2a11cbf changed only the shift constraints. The sign-off command took 47 minutes on 15 cores, and the whole target about an hour.

::

   PASS  constrained  33 of 33 items passed, 2807 s
   PASS  slack        84 of 84 items passed, 1500 s
   PASS  crossings    15 of 15 items passed, 371 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS coriander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bound on the functional crossings into scan D pins in shift closed the one check that run 10 failed. Nothing is pending.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (2ced6ef)
     - this run (2a11cbf)
   * - checks passed
     - 27, constrained failed
     - 28
   * - setup slack at SS (func, capture, mbist)
     - +34.5 ps
     - +34.5 ps, ``rob_id_0[2]`` to the trainer's lane 0 valid
   * - hold slack at FF (func, capture, mbist)
     - +4.6 ps
     - +4.6 ps, ``lsu_valid[0]`` to a read select of verification
   * - shift, SS and FF
     - setup +0.79 ns, hold +8.4 ps
     - setup +0.79 ns (``tdo`` against 4 ns), hold +8.4 ps on a chain hop
   * - power at TT, workload
     - 97.5 mW
     - 97.5 mW, of which macros 53.7 mW
   * - static IR drop at the workload's power
     - 1.46% and 1.54%
     - VDD 1.46%, VSS 1.54% (limit 2.4%)
   * - placed cells, utilization, die
     - 91,516, 69.4%, 34,249 um2
     - 91,516, 69.4%, 34,249 um2
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0 beyond the 17 stock rules, pass, 0
   * - coverage, mutants
     - 99.8% and 99.5%, 100% and 100%
     - 99.8% and 99.5%, 30 of 30 and 20 of 20

The own checks passed on the run's netlist and DEF: scan shift through all 24 chains (708 and 709 flops, chain 0 inverted), the four-state reset check on the RTL and on the netlist, memory BIST through the TAP in 1,406 core cycles with 28 of 28 macros passing, the cell mix (9.8% SLVT, hold buffers 5.03% of cell area) and the scan structure (2 of 2 crossings with a lockup latch). The abstract check passed with all 726 pins and every routed shape on M1 to M8 covered, and the timing models agreed with flat timing at SS, TT and FF within 1.72 ps.

The thinnest figure is hold at FF, 4.6 ps at a port input with a minimum budget of zero. Flat timing at the level above can read hold inside a block a few picoseconds worse than the block alone, so the integration notes call it out. The macro timing and power rest on typical-only views and are estimates.

Release run
-----------

``signoff run signoff/coriander.toml --release --out build/signoff-release`` then ran in the same checkout on the same build, with the release bars and nothing open. It took 42 minutes.

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's figures with runs/signoff.csv as the run above wrote it, and all 22 agreed. This run supports release 1.0.
