Whole sign-off run of release 1.3: SIGNOFF PASS for all four configurations
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one call from a clean checkout of commit 357ca89, with build/ linked to an empty cache folder, and exited 0 after 142 minutes on 15 cores (CI ran beside it for its first 27 minutes). It rebuilt release 1.0 from synthesis to GDS, applied the ECO of release 1.1, the threshold-voltage swap of release 1.2 and the spare stage of release 1.3, and ran the sign-off command on the four configurations with the own checks after each. All four ended in SIGNOFF PASS. The target then ran the spare cell check, the leakage report of 1.2 and 1.3 against 1.1, the equivalence runs of 1.2 against 1.1 and of 1.3 (spares left out) against 1.2, the clock report, the views of the 1.3 layout and both view checks, and compared the four final DEFs with runs/def_checksums.txt, all passing. No step was run by hand.

::

   signoff run signoff/coriander.toml --record
   SIGNOFF PASS coriander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_eco.toml --record
   SIGNOFF PASS coriander-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_leakage.toml --record
   SIGNOFF PASS coriander-leakage: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/coriander_spare.toml --record
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 49 changes
           note: logic: frozen.except allows 46 changes
   PASS  structure    7 of 7 items passed
   PASS  slack        84 of 84 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS coriander-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   SPARE CELLS PASS (46 full groups of 46, 92115 logic cells within 33.50 um)
   LEAKAGE PASS (slow 0.4296 mW, 26.0% of 1.6534 mW)
   EQUIVALENT (mode strict)          the 1.3 final netlist, spares left out, against 1.2's
   ABSTRACT LEF PASS (726 pins, 4606253 routed shapes on M1 to M8, 172575 components)
   TIMING MODEL PASS (slow corner, 2408 flat figures of 724 ports)
   build/coriander_spare/6_final.def: OK

The final DEFs of all four releases are byte for byte those of the working build on which runs/16_spare_cells.rst took its figures, and their sha256 sums are in runs/def_checksums.txt. Those of releases 1.0 to 1.2 were rebuilt on this machine from the same stage scripts and settings as released; the earlier machine's builds are gone, so they were not compared byte for byte with the DEFs of runs 11, 13 and 15, and the sums now stand for later rebuilds.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``coriander-leakage``)
     - release 1.3 (``coriander-spare``)
   * - setup slack at SS (func, capture, mbist)
     - +20.1 ps
     - +20.1 ps, a bank 1 tag macro to ``g_bank[1].bank.result_snap[80]``, as in 1.2
   * - hold slack at FF (every mode)
     - +7.9 ps
     - +6.2 ps, a shift path into the scan input of ``g_bank[0].bank.disabled[1]``, a moved register
   * - shift, SS and FF
     - setup +0.73 ns, hold +7.9 ps
     - setup +0.73 ns, hold +6.2 ps
   * - setup endpoints within 25 ps and within 50 ps of zero at SS, over func, capture and mbist (37,459 endpoints; flow/slack_gap.py on sign-off's tables)
     - 2 and 1,040
     - 1 and 1,060
   * - clock skew of the ``clk`` registers and of the port registers at SS (sign-off)
     - 131.0 ps, 12.9 ps
     - 28.5 ps, 12.8 ps
   * - skew of all ``clk`` registers at SS (``make clock-report``)
     - 131.6 ps on release 1.1, whose tree 1.2 keeps
     - 32.1 ps
   * - power at TT on the workload
     - 95.25 mW
     - 95.25 mW
   * - IR drop at the workload's power, VDD and VSS
     - 1.45% and 1.53%
     - 1.45% and 1.53%
   * - standard-cell leakage at SS (``make leakage-report``)
     - 0.4236 mW, 25.6% of 1.1's
     - 0.4296 mW, 26.0% of 1.1's (TT 0.0445 mW, 21.7%)
   * - cells added, moved, removed, resized; nets rerouted
     - 0, 0, 0, 0; 0
     - 511, 0, 0, 0; 463
   * - router violations, DRC markers beyond the stock rules, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - placed cells, utilization
     - 92,110, 69.57%
     - 92,621, 69.76%
   * - SLVT share, hold buffers' share of cell area (own cell mix)
     - 1.7%, 5.03%
     - 1.7%, 5.01%

Goals of the 1.3 configuration: ``cells_added`` 511 against at most 606 (the plan's 506 spares and ties plus 100 for the clock repair), ``cells_moved`` and ``cells_removed`` 0, ``power_mw`` 95.25 against 97.65, and the throughput, latency and MBIST goals of the limits met (2.0 predictions, verifications and updates per cycle, prediction within 6 cycles, squash within 3, MBIST in 1,398 cycles in the RTL bench).

The own checks on the 1.3 netlist and DEF: scan shift through all 24 chains (17,011 flops, 746 shift cycles), the four-state reset check on the patched RTL and the netlist, MBIST through the TAP in 1,406 cycles with 28 of 28 macros passing, the cell mix above, and the scan structure (chains of 708 to 714 flops, spread 0.84%, 2 of 2 crossings with a lockup latch, the 46 spare flops off every chain). The timing models of the 1.3 views passed against flat timing at SS, FF and TT (largest difference 2.20 ps, a late delay at SS), each carrying its standard-cell leakage (0.0445 mW at TT).

Release run
-----------

``signoff run signoff/coriander_spare.toml --release --out build/signoff-release-spare`` then ran in the same checkout on the same build, with the release bars and nothing open. It took 31 minutes and its record check found the figures that the whole run had written to runs/signoff.csv.

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

.ci/run passed from a fresh clone of 357ca89 with an empty HOME in 26.6 minutes, beside the whole run above on the same 15 cores: the function checks of the four configurations, the 1.0 flow with its gates, the ECO, swap and spare stages each with the gate on slack and router violations, the spare cell check and both equivalence runs. It stays under 30 minutes, so the spare stage runs in CI as well as in ``make signoff``.

What failed or went unchecked
-----------------------------

- Nothing failed in this run. The trial run before it (runs/16_spare_cells.rst) failed ``frozen`` on two except patterns that matched no change, which 90b5545 removed.
- ``make check-faults`` was not run as a whole on this build. Its new and changed scripts (tests/cases/spare_faults.sh, spare_equivalence_faults.sh and scan_structure_faults.sh) were run on the working build of the same layout and caught every fault.
- The project's own equivalence run on the 1.1 netlist against the patched RTL (``make eco-equivalence``) was not run again; it ended with no answer before.
