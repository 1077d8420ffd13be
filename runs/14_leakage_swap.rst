Release 1.2: leakage recovery by threshold-voltage swap
=======================================================

Release 1.2 swaps standard cells of release 1.1 to the twin one step higher in threshold voltage (SLVT to LVT, LVT to RVT) on 1.1's final database, by eco/vt_swap.tcl. The policy (candidates, guard band, order, rounds and checks) is in doc/layout.rst, Leakage recovery. This record gives the trials, what the chosen stage did, and the figures of the partial sign-off runs made on its layout while the stage was written. The whole sign-off run of the release is in runs/15_signoff_1_2.rst.

Unless said otherwise, the figures below come from the working build of commit 6e77712 (the stage and its settings as released; the stage is deterministic at 8 threads, and two runs of it gave the same 82,711 swaps), its ``make leakage-report`` and ``make leakage-guard``, and two partial sign-off runs of ``signoff/coriander_leakage.toml`` on that build: ``--only frozen,slack`` and ``--only power,ir,electrical,gatesim,equiv,goals``.

Guard band
----------

``make leakage-guard`` on release 1.1's final layout, against the timing tables of the clean 1.1 sign-off run of commit f714c4f (runs/13_signoff_1_1.rst): over the 1,335 endpoints within 150 ps of zero at sign-off (func, capture and mbist at SS), the stage's own setup slack (flow constraints, own extraction) lay above sign-off's by 2.75 ps at most (``track_buffer.live[27]``), 2.21 ps at the 99th percentile, and 15.9 ps below it at the median. The band was set at 5 ps. The same measurement on the 1.2 layout, against the partial sign-off run's tables: 1.87 ps at most over 9,252 endpoints within 150 ps, 1.74 ps over the 1,040 within 50 ps. The band held.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - rounds
     - cells swapped
     - standard-cell leakage at SS
     - result
   * - 1
     - seven bulk rounds at 200, 100, 60, 35, 20, 10 and 5 ps above the floor, each followed by reverts until no endpoint is below its floor
     - 47,963 (L to R 45,700, SL to L 694, SL to R 1,569)
     - 1.111 mW, 67% of 1.1's (the timer's group report in the stage's log)
     - missed the half. Each bulk round swapped thousands of cells on the same paths at once, and the reverts that followed took back whole neighbourhoods (up to 8,559 cells in one pass) and locked them: 31,840 LVT cells and 2,381 SLVT cells with more than 100 ps of slack were left as they were.
   * - 2 (released)
     - one bulk round at 200 ps, then two greedy rounds in score order, each swap kept only if its own pins and its neighbours' outputs keep the floor
     - 82,711 (L to R 75,162, SL to L 5,196, SL to R 2,353)
     - 0.4236 mW, 25.6% of 1.1's 1.6534 mW (``make leakage-report``)
     - met; the stage runs in about 8 minutes at 8 threads

Before trial 1 ran through, the first forms of the revert step did not converge, for three causes found in the paths and fixed in the stage: the timer names instances without the database's escapes before brackets, so swapped cells on a path were not found; a swapped register's clock pin changes its leaf's load, which moved the arrival of the capture register's clock by a fraction of a picosecond with nothing swapped on the data path; and the timer carries the worst slew of all a cell's inputs to its output, so a swapped cell on a side input slowed the path (an XOR's output slew went from 12.5 to 13.0 ps). The revert step now looks at the loads of the path's nets, the drivers of its cells' other inputs and the registers on the clock leaves of its start and end.

The stage
---------

From the stage's log (build/coriander_leakage/logs/5_5_swap.log):

- 1,158 cells of the clock network, 54 dont-touch cells and 145 cells of the synchronizers and lockup latches stay; 89,975 candidates.
- At the start, 6 setup endpoints lay below the 23.4 ps floor (all from tag macros' read data into ``result_snap``); none of hold below 3 ps; no slew or capacitance violator.
- Round 1 (bulk, 200 ps): 50,252 eligible, 50,232 kept. Round 2 (greedy): 40,018 eligible, 33,428 passed the local check, 33,425 kept. Round 3 (greedy, the cells that round 2 moved to LVT and the rest): 2,779 eligible, 1,654 passed, 1,650 kept.
- No new slew or capacitance violator; no endpoint below its floor at the end.

Cells swapped by flavour: 75,162 LVT to RVT, 5,196 SLVT to LVT, 2,353 SLVT to RVT (82,711 of 92,110 placed cells, fillers and taps included in the placed count).

Cells swapped by unit (the repair's and the 1.1 ECO's cells, named without hierarchy, are counted apart):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - track_buffer
     - 27,293
   * - trainer
     - 10,938
   * - verify
     - 5,340
   * - write_sched
     - 4,508
   * - g_bank[1].bank
     - 4,040
   * - g_bank[0].bank
     - 3,867
   * - predict
     - 1,304
   * - accuracy
     - 567
   * - blacklist, reg_port
     - 544 each
   * - request_queue
     - 386
   * - tap
     - 218
   * - mbist
     - 207
   * - lfsr
     - 78
   * - repair and ECO cells without hierarchy
     - 22,877

Leakage
-------

The leakage column of the timer's instance power report on each final layout and its extracted wires, standard cells only, with the timer's default activity (``make leakage-report``):

.. list-table::
   :header-rows: 1

   * - corner
     - flavour
     - release 1.1: cells, mW
     - release 1.2: cells, mW
   * - SS (0.63 V, 100 C)
     - SLVT
     - 9,117, 0.6005
     - 1,568, 0.0889
   * -
     - LVT
     - 82,849, 1.0524
     - 12,883, 0.1972
   * -
     - RVT
     - 144, 0.0006
     - 77,659, 0.1375
   * -
     - all
     - 1.6534
     - 0.4236 (25.6%)
   * - TT
     - SLVT
     - 0.0975
     - 0.0142
   * -
     - LVT
     - 0.1079
     - 0.0195
   * -
     - RVT
     - 0.0000
     - 0.0101
   * -
     - all
     - 0.2054
     - 0.0439 (21.4%)

At SS the leakage fell to a quarter; SLVT leaked 36% of 1.1's standard-cell total from 10% of its cells. The macros' Liberty leakage (3.61 mW at both corners, the same view) is left out, since the specification gives the macros' power apart. Sign-off's own power figure reads the workload's activity and differs from these (see runs/15_signoff_1_2.rst).

Timing after the swap
---------------------

Partial sign-off run ``--only frozen,slack``: frozen passed (26 of 26 items: ports, pins, pin order, outline, placement, clock tree, logic, and every routing and via layer M1 to M9, V0 to V9), slack passed (84 of 84). Setup at SS +20.1 ps in func, capture and mbist (release 1.1: +18.4 ps), hold at FF +7.9 ps (+5.1 ps), shift setup +0.73 ns and hold +7.9 ps at FF.

Worst setup path at SS (func), unchanged in its cells from 1.1: tag macro ``g_bank[1].bank.g_component[2].tag_ram.macro`` read data through 17 cells, 13 of them SLVT, to ``g_bank[1].bank.result_snap[80]``, slack +20.1 ps::

      0.2992 ^ g_bank[1].bank.g_component[2].tag_ram.macro/rclk (fakeregfile_128x64)
      0.5390 v .../tag_ram.macro/rdata_out[58]
      0.5939 v g_bank[1].bank._2792_/Y (XOR2x2_ASAP7_75t_L)
      ...
      1.0870 ^ g_bank[1].bank._3731_/Y (NAND2x1_ASAP7_75t_L)
      1.0892 ^ g_bank[1].bank.result_snap[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.1093   data required time
      0.0201   slack (MET)

Worst hold path at FF (func): a shift path from ``g_bank[1].bank.result_snap[112]`` to the scan input of ``g_bank[0].bank.disabled[4]``, a 1.1 ECO register now in RVT, slack +7.9 ps.

Setup endpoints near zero at SS, from sign-off's timing tables (func; capture and mbist give the same counts, shift none):

.. list-table::
   :header-rows: 1

   * - release
     - endpoints timed
     - within 25 ps
     - within 50 ps
   * - 1.1 (clean run of f714c4f)
     - 37,595
     - 2
     - 38
   * - 1.2 (partial run on the working build of 6e77712)
     - 37,595
     - 2
     - 1,040

The swap leaves the worst paths as they were and brings about a thousand endpoints to between 25 and 50 ps: the design now has far less margin to give at SS outside its critical cone, which a later functional ECO or a slower view of the macros would meet.

Partial sign-off run ``--only power,ir,electrical,gatesim,equiv,goals``: see runs/15_signoff_1_2.rst for the whole run's figures.

What failed or went unchecked
-----------------------------

- Trial 1 missed the leakage target (67%), for the cause above.
- The stage's timing is the flow's: one session with both corners and the flow's constraints, in which scan paths are timed at the core period. Modes are judged one at a time by sign-off only.
- The order by leakage saved per picosecond lost uses each cell's delay at the middle of its Liberty tables, not at its own slew and load; the timer decides each swap.
- The leakage figures use the timer's default activity for the state-dependent leakage, not the workload's.
- The swap did not look for cells whose slower output could break a hold check at SS or TT; sign-off's slack check covers every corner.
- In the stage's session of both corners, the timer reports that the kit's FF Liberty of the RVT ``XOR2`` and ``XNOR2`` cells lacks one arc group of A to Y that the SS view has, and passes it by (4 warnings at load). 549 such cells are in the 1.2 netlist, so the stage's own hold timing at FF through them may be incomplete. Sign-off times each corner in a session of its own, where no such linking arises, and its hold check at FF passed (+7.9 ps).
