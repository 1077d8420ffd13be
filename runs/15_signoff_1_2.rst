Whole sign-off run of release 1.2: SIGNOFF PASS for all three configurations
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit f941479, with build/ linked to an empty cache folder. It rebuilt release 1.0 from synthesis to GDS, applied the ECO of release 1.1 to its final database and the threshold-voltage swap of release 1.2 to 1.1's, and ran the sign-off command on the three configurations with the own checks after each. All three ended in SIGNOFF PASS. The target then stopped at its next step, the leakage report, because nothing had yet unpacked the kit's typical-corner Liberty that the report reads. Commit 1aa242d names those libraries as the report's prerequisites (eco/vt_swap.mk, nothing else changed), and the target's remaining steps (``make leakage-report``, ``make leakage-equivalence``, ``make views``, ``make check-views``) then ran in the same checkout, updated to that commit, on the same build, with no stage built again. The run up to the stop took 114 minutes on 15 cores.

The fix was then tried where it matters: in the CI checkout of ddd64fc, whose build held no typical-corner library, ``make leakage-report`` built them and passed with the same figures.

The final DEFs are byte for byte those of the earlier builds: release 1.0 that of run 11 (commit 2a11cbf), release 1.1 that of run 13 (commit f714c4f), and release 1.2 that of the working build on which runs/14_leakage_swap.rst took its figures.

::

   signoff run signoff/coriander.toml --record
   SIGNOFF PASS coriander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_eco.toml --record
   SIGNOFF PASS coriander-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_leakage.toml --record
   PASS  frozen       26 of 26 items passed
   PASS  slack        84 of 84 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS coriander-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``coriander-eco``)
     - release 1.2 (``coriander-leakage``)
   * - setup slack at SS (func, capture, mbist)
     - +18.4 ps
     - +20.1 ps, a bank 1 tag macro to ``g_bank[1].bank.result_snap[80]``
   * - hold slack at FF (func, capture, mbist)
     - +5.1 ps
     - +7.9 ps, a shift path into ``g_bank[0].bank.disabled[4]``, now RVT
   * - shift, SS and FF
     - setup +0.79 ns, hold +5.9 ps
     - setup +0.73 ns, hold +7.9 ps
   * - setup endpoints within 25 ps and within 50 ps of zero at SS (func; capture and mbist the same)
     - 2 and 38 of 37,595
     - 2 and 1,040 of 37,595
   * - against release 1.1 (frozen check)
     -
     - 0 cells added, removed or moved, 82,711 resized (the swaps), 0 nets routed again; ports, pins, pin order, outline, placement, clock tree, logic and the layers M1 to M9 and V0 to V9 kept
   * - power at TT, workload (goal at most 97.65 mW)
     - 97.65 mW
     - 95.25 mW: macros 53.66, combinational 20.40, registers 14.71, clock network 6.47
   * - sign-off's leakage figure (TT, workload)
     - 0.256 mW
     - 0.054 mW
   * - static IR drop at the workload's power (limit 2.4%)
     - VDD 1.46%, VSS 1.54%
     - VDD 1.45% (10.2 mV), VSS 1.53% (10.7 mV)
   * - DRC, LVS, router violations
     - 0 beyond the stock rules, pass, 0
     - 0 beyond the stock rules (258 rules, 111,971 stock markers), pass, 0
   * - bench, coverage, mutants
     - 2, 2 and 2 a cycle, 6 and 3 cycles, 1,398 cycles; 99.8% and 99.5%; 30 of 30, 20 of 20
     - the same (the same design and bench)
   * - clock skew over all ``clk`` registers at SS, port registers
     - 131.1 ps, 12.8 ps
     - 131.0 ps, 12.9 ps

The own checks passed on the three netlists. On release 1.2 (``make leakage-checks``): scan shift through all 24 chains (17,011 flops, 746 shift cycles), the four-state reset check on the patched RTL and on the netlist, memory BIST through the TAP in 1,406 core cycles with 28 of 28 macros passing, the cell mix (SLVT 1.7% of 92,110 cells, hold buffers 5.03% of cell area) and the scan structure (chains of 708 to 714 flops, spread 0.84%, 2 of 2 crossings with a lockup latch). ``make leakage-report``:

::

   slow: standard cells 1.6534 mW before, 0.4236 mW after, 25.6%; macros 3.6092 and 3.6092 mW, not counted
   slow:   SL:   9117 cells 0.6005 mW before,   1568 cells 0.0889 mW after
   slow:    L:  82849 cells 1.0524 mW before,  12883 cells 0.1972 mW after
   slow:    R:    144 cells 0.0006 mW before,  77659 cells 0.1375 mW after
   typical: standard cells 0.2054 mW before, 0.0439 mW after, 21.4%; macros 3.6092 and 3.6092 mW, not counted
   LEAKAGE PASS (slow 0.4236 mW, 25.6% of 1.6534 mW)

``make leakage-equivalence``: EQUIVALENT (mode strict), the 1.2 final netlist against 1.1's, registers paired, every input free. The views of the 1.2 layout passed both view checks: the abstract with all 726 pins and 4,598,299 routed shapes covered, and the timing models at SS, FF and TT against flat timing, each with its standard-cell leakage (0.4236 mW at SS, 0.0262 mW at FF, 0.0439 mW at TT).

``make leakage-guard`` on this run's timing tables of release 1.1 gave the same gap as on run 13's: 2.75 ps at most over 1,335 endpoints within 150 ps of zero.

The layout picture (runs/layout.png, ``make layout-picture``) and the maps of the cells' flavours (runs/vt_map_1_1.png and runs/vt_map_1_2.png, ``make vt-map``) were drawn in the same checkout from this run's final DEFs; the maps are byte for byte those drawn from the working build.

Release run
-----------

``signoff run signoff/coriander_leakage.toml --release --out build/signoff-release-leakage`` then ran in the same checkout (at commit 1aa242d, whose changes from f941479 touch no input of sign-off) on the same build, with the release bars and nothing open. It took 32 minutes, and its record check found the figures that the whole run had written to runs/signoff.csv.

::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander-leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: release runs of ``signoff/coriander.toml`` and ``signoff/coriander_eco.toml``, whose release runs are those of runs 11 and 13 and whose figures this run recorded unchanged; CI from a fresh clone, which is recorded in the README.
