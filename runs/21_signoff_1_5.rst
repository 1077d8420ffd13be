Whole sign-off run of release 1.5
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one call on a clean checkout of commit 2c3bc58, with build/ linked to an empty cache folder. It patched the sources, laid release 1.5 out through the flow, the swap and the spare stage, ran ``signoff run signoff/coriander_fix.toml --record``, the own checks, the leakage report, the equivalence runs, the clock report, the views and their checks, and compared the final DEF with runs/def_checksums.txt. It took 58 minutes (21:54 to 22:52) and ended with exit 0.

::

   SIGNOFF PASS coriander-fix: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SPARE CELLS PASS (42 full groups of 42, 93316 logic cells within 33.85 um)
   LEAKAGE PASS (slow 0.4410 mW, 26.2% of 1.6841 mW)
   EQUIVALENT (mode strict)
   EQUIVALENT (mode strict)
   INTEGRATION NOTES PASS (13 sections needed, 4 include files, 0 rules failed)
   build/coriander_fix/6_final.def: OK

The first equivalence run (the flow's final netlist against the patched RTL) ended ``Verdict: EQUIVALENT (exit 0)``, and the two strict runs are the swapped netlist against the flow's and the final netlist without spares against the swapped one. The final DEF equals the working build's of commit 308a76c, whose checksum runs/def_checksums.txt holds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4 (runs/19_signoff_1_4.rst)
   * - setup at SS (func, capture, mbist), hold at FF
     - +21.7 ps, +9.4 ps
     - +20.0 ps, +6.3 ps
   * - shift setup at SS
     - +0.77 ns
     - +0.73 ns
   * - setup endpoints within 25 and 50 ps of zero at SS
     - 13 and 1,797 of 38,309
     - 1 and 1,068 of 37,461
   * - clock skew of ``clk`` (sign-off), port registers
     - 36.2 ps, 13.8 ps
     - 28.5 ps, 12.8 ps
   * - power at TT on the workload (macros, combinational, registers, clock)
     - 97.39 mW (53.72, 21.20, 15.35, 7.13)
     - 95.26 mW
   * - static drop, VDD and VSS
     - 1.50% and 1.81%
     - 1.53% (worst rail)
   * - placed cells, synthesized cells, utilization
     - 93,778, 72,682, 70.36%
     - 92,621, 70,407, 69.76%
   * - DRC markers beyond the rules that stock blocks break
     - 0 (114,541 markers in 15 stock rules not judged, 74 of 369 windows run)
     - 0
   * - coverage of lines and branches, mutants of the default draw
     - 99.8% and 99.5%, 30 of 30 and 20 of 20
     - 99.8% and 99.5%, 30 of 30 and 20 of 20

The endpoint counts take the worst setup slack of each endpoint over the func, capture and mbist modes at SS from the timing tables of the run. The swap takes each endpoint down to its floor of 23.4 ps in the stage's own timing, which is why so many stand between 25 and 50 ps.

Extra mutant draws
------------------

Sign-off's mutant check was run again with seeds 1, 2 and 3 (``signoff run signoff/coriander_fix.toml --only mutants --seed N``). All three passed their bars. Seed 1 left three survivors: ``issue_tag[157]`` of the request queue stuck at 0, ``compare_pending`` of a blacklist macro wrapper stuck at 0, and ``!tables_busy`` stuck at 1 in lane 0's allocation value request of the write scheduler. Seed 3 left five: a blacklist wrapper's write mask bit, a clock gate's clock inverted, ``!second_issue`` stuck at 1 in the request queue, ``value_meet[43]`` stuck at 0 in a value macro's grant and bit 7 of a tag macro's order stuck at 1. Seed 2 left none. The three in the new scheduler were given two cases, ``scheduler_sweep`` and ``allocations_at_clear_end`` (commit 14df411, doc/verification.rst, Release 1.5), which killed each of them when the mutation was applied by hand. With the new bench the draws of seeds 1 and 3 were taken again: the ``!tables_busy`` and order-bit mutants are caught, but ``value_meet[43]`` still survives in sign-off's draw, so the hand-applied form did not match the draw's mutant, and it stays listed. The five survivors in release 1.0 logic are not answered.

Release run
-----------

``signoff run signoff/coriander_fix.toml --release --out build/signoff-release`` ran in the same checkout on the same build at commit 9f70717, which adds the recorded figures, the two bench cases above and the pictures to 2c3bc58; its sources were patched again and the layout was not touched. It took 44 minutes.

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander-fix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the recording run: setup +21.7 ps, hold +9.4 ps, power 97.39 mW.

Not checked
-----------

The routing margin of the 1.5 layout was not measured by routing again with the reserve; the flow's own global route ended with 29 gcell edges one track over it. DRC ran on 74 of the die's 369 windows, as sign-off draws them.
