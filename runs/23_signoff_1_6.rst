Whole sign-off run of release 1.6
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one call on a clean checkout of commit 8b7bd53, with build/ linked to an empty cache folder. It patched the sources, laid release 1.6 out through the flow, the swap and the spare stage, ran ``signoff run signoff/coriander_fair.toml --record``, the own checks, the pin check, the leakage report, the equivalence runs, the clock report, the views and their checks, and compared the final DEF with runs/def_checksums.txt. It took 56 minutes and ended with exit 0.

::

   SIGNOFF PASS coriander-fair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CELL MIX PASS (SLVT 3.0% of 93975 cells, hold buffers 5.21% of cell area, 28 macros)
   SPARE CELLS PASS (44 full groups of 44, 93491 logic cells within 31.62 um)
   pin_file: all 676 held pins in place
   LEAKAGE PASS (slow 0.5064 mW, 29.3% of 1.7265 mW)
   EQUIVALENT (mode strict)
   EQUIVALENT (mode strict)
   INTEGRATION NOTES PASS (13 sections needed, 4 include files, 0 rules failed)
   build/coriander_fair/6_final.def: OK

The first equivalence run (the flow's final netlist against the patched RTL) ended ``Verdict: EQUIVALENT (exit 0)``, and the two strict runs are the swapped netlist against the flow's and the final netlist without spares against the swapped one. The final DEF equals the working build's of the same commit, whose checksum runs/def_checksums.txt holds.

An earlier whole run of the same target on commit 2dbca66, the first layout of the release, took 49 minutes and ended in SIGNOFF FAIL on the power goal alone (98.22 mW against 97.65 mW), which led to the sized clock leaves of commit d92c968 (runs/22_choice_1_6.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5 (runs/21_signoff_1_5.rst)
   * - setup at SS (func, capture, mbist), hold at FF
     - +14.5 ps (``rob_id_1[6]`` to ``trainer.gen_lane[1].stage1_valid``), +9.9 ps
     - +21.7 ps, +9.4 ps
   * - shift setup at SS
     - +0.76 ns
     - +0.77 ns
   * - setup endpoints within 25 and 50 ps of zero at SS
     - 5 and 2,174 of 37,605
     - 13 and 1,797 of 38,309
   * - clock skew of ``clk`` (sign-off), port registers
     - 28.7 ps, 14.0 ps
     - 36.2 ps, 13.8 ps
   * - power at TT on the workload (macros, combinational, registers, clock)
     - 95.88 mW (53.72, 21.35, 14.89, 5.91)
     - 97.39 mW (53.72, 21.20, 15.35, 7.13)
   * - static drop, VDD and VSS
     - 1.44% and 1.49%
     - 1.50% and 1.81%
   * - placed cells, synthesized cells, utilization
     - 93,975, 72,941, 69.96%
     - 93,778, 72,682, 70.36%
   * - DRC markers beyond the rules that stock blocks break
     - 0 (112,954 markers in 16 stock rules not judged, 74 of 369 windows run)
     - 0
   * - coverage of lines and branches, mutants of the default draw
     - 99.8% and 99.5%, 30 of 30 and 20 of 20
     - 99.8% and 99.5%, 30 of 30 and 20 of 20

The endpoint counts take the worst setup slack of each endpoint over the func, capture and mbist modes at SS from the timing tables of the release run below, which timed the same layout. The worst path is again one from a reorder buffer input, now ``rob_id_1[6]`` at +14.5 ps against +21.7 ps in release 1.5. The swap keeps every endpoint at its floor of 23.4 ps or at what it had in its own timing, with the flow's constraints and extraction, and how far sign-off's timing of this path lies below that was not traced. The clock tree built from sized leaf buffers draws 1.22 mW less than release 1.5's and has less skew.

Extra mutant draws
------------------

Sign-off's mutant check was run with seeds 1, 2 and 3 on the sources of the first layout (runs/22_choice_1_6.rst), and again on the sources of 8b7bd53, whose bench has the three cases for their survivors (``signoff run signoff/coriander_fair.toml --only mutants --seed N``). All six draws passed their bars. In the second draws seed 1 leaves no survivor, seed 2 leaves the reset write of the trainer's select that is not observable at the ports, and seed 3 leaves the snapshot gate on the inverted clock, not observable with legal inputs, and ``!second_issue`` stuck at 1 in the request queue, which has no case (doc/verification.rst, Release 1.6).

Release run
-----------

``signoff run signoff/coriander_fair.toml --release`` ran in the same checkout on the same build at commit 7aaafa8, which adds the recorded figures, the generated integration tables and the pictures to 8b7bd53; the layout and the sources were not touched. It took 46 minutes.

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS coriander-fair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the recording run: setup +14.5 ps, hold +9.9 ps, power 95.88 mW. The endpoint counts above come from its timing tables.

Not checked
-----------

The routing margin of the 1.6 layout was not measured by routing again with the reserve; the flow's own global route ended with 11 gcell edges one track over it. DRC ran on 74 of the die's 369 windows, as sign-off draws them.
