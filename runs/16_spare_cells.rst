Spare cells and clock repair (release 1.3)
==========================================

Release 1.3 adds 46 groups of spare cells to the final database of release 1.2 and moves the three disable-bit registers of bank 0 that release 1.1 hung on a clock gates' leaf to an ordinary leaf. The stage is eco/spare.tcl with eco/spare_sites.py, its settings in eco/spare.mk, and the plan is derived in doc/layout.rst (Spare cells and clock repair). The figures below come from the stage's log and from a whole sign-off run of the 1.3 layout on the working build of commit 59d372a (``signoff run signoff/coriander_spare.toml --out build/signoff-spare-try2``), which passed every check but two: ``frozen``, whose except list still named two buffer patterns that matched no change (removed in 90b5545), and ``record``, which had no row for the new configuration yet. The clean run of the release is runs/17_signoff_1_3.rst.

Plan trials
-----------

Each trial ran eco/spare_sites.py on the floorplan that the stage writes out of the 1.2 database (98,524 placed cells and taps, 2,577 row pieces, 633 M5 strap pieces).

.. list-table::
   :header-rows: 1

   * - trial
     - distance, pitch, spread
     - result
   * - 1, every cell of a group clear of the M5 straps
     - 20, 18, 5 um
     - no group anywhere: the straps stand 1.35 um apart with 1.12 um between their keep-outs, and the scan flop is 1.35 um wide
   * - 2, each pin with 54 nm clear of the straps
     - 20, 18, 5 um
     - no room near the west edge: the flop's ``CLK`` pin is 45 nm wide, so it can never keep 54 nm
   * - 3, each pin with 18 nm clear (one M1 width)
     - 20, 18, 5 to 10 um
     - no group within 20 um of the north edge of the centre's west end (x = 98 um), which is 80 to 92% full
   * - 4
     - 25 and 30 um
     - cells at the north edge (x = 103 um, and input buffers at x = 247 um) still out of reach
   * - 5, kept
     - 35, 31, 6 um
     - 46 groups, 39 on the grid and 7 added for cover, every logic cell within 33.5 um

The plan first aimed at 20 um, where a detour through an x2 spare costs 20 ps at SS. The layout of release 1.2 leaves no free stretch for a whole group there, and no cell may move, so the distance follows from the free sites: 35 um, 37 ps for an x2 spare and 54 ps for an x1 spare (``flow/spare_plan.py wire``).

Spares by function and region
-----------------------------

From ``make check-spares`` on the final DEF: 46 full groups of 11 cells, 506 cells, all LVT and ``FIXED``, every member within 4.90 um of its group's centre, every input on its group's tie net, no output reaching another pin, no spare on the 24 chains (17,011 flops), and 92,115 logic cells within 33.50 um of a full group (the farthest ``track_buffer.gen_entry[9].snap[6]``).

.. list-table::
   :header-rows: 1

   * - region
     - groups
   * - west strip
     - 1
   * - bank 0's group (pin channels and the channel between the rows)
     - 8
   * - centre
     - 25
   * - bank 1's group and the blacklist
     - 10
   * - east strip
     - 2

The check names the regions from the macros: the blacklist macros stand 0.15 um from bank 1's last column and fall into its group. Each function has 46 cells: ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``AO22x1``, ``OA22x2``, ``SDFHx1`` and ``TIELOx1``.

.. image:: spare_map_1_3.png

The picture (``make spare-map``, flow/spare_map.py) shows the spares in green and the moved registers and the clock repair's buffers in magenta, over the logic in blue and the macros in grey.

Clock repair
------------

The three registers stand in the centre at x = 215.5 um, beside the register port, and drive their bank's lookup across the centre. The stage moved each to the leaf of its nearest register on a leaf of registers alone:

::

   spare: g_bank[0].bank.disabled[0]$_SDFF_PP0_ moved from clknet_leaf_6_clk to clknet_leaf_78_clk, the leaf of g_bank[0].bank.disabled[3]$_SDFF_PP0_ 0.59 um away
   spare: g_bank[0].bank.disabled[1]$_SDFF_PP0_ moved from clknet_leaf_6_clk to clknet_leaf_78_clk, the leaf of g_bank[0].bank.disabled[3]$_SDFF_PP0_ 0.38 um away
   spare: g_bank[0].bank.disabled[5]$_SDFF_PP0_ moved from clknet_leaf_6_clk to clknet_leaf_93_clk, the leaf of predict.snap[242]$_DFF_P_ 0.54 um away

.. list-table:: Clock at SS
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - the three registers, stage's late arrival (mean of ``clk`` registers 298.0 ps)
     - 168.4, 168.5, 168.6 ps
     - 296.2, 296.3, 298.8 ps
   * - skew of all ``clk`` registers, ``make clock-report``
     - 131.0 ps (runs/15)
     - 32.1 ps (mean 274.2 ps)
   * - sign-off's clock skew and port skew
     - 131.0 ps, 12.9 ps
     - 28.5 ps, 12.8 ps

Launching 130 ps later, the registers' paths to bank 0's result registers fell to -52.2 ps in the stage's timing (132 endpoints below zero). The router's setup repair added nothing: with the release cells kept from changing master, no buffer can be added on a path whose cells are all release cells (with dont-touch, the database refuses the new connections; with ``-sequence buffer`` alone, no move was found). The stage therefore buffers the slowest cell of each moved register's worst path that drives 4 fF or more, beside that cell, and takes out every buffer that gains less than 1 ps. A first version chose by net and buffered the same cell again after each insertion, and ended at -81 ps; the kept version marks the cell as tried.

::

   spare: g_bank[0].bank.disabled[0]$_SDFF_PP0_ at 22.8 ps: buffer after g_bank[0].bank._3795_ gains 26.6 ps
   spare: g_bank[0].bank.disabled[1]$_SDFF_PP0_ at -9.7 ps: buffer after rebuffer34154 gains 24.1 ps
   spare: g_bank[0].bank.disabled[1]$_SDFF_PP0_ at 14.5 ps: a buffer after eco_28 gains -3.3 ps and is taken out
   spare: g_bank[0].bank.disabled[1]$_SDFF_PP0_ at 14.5 ps: buffer after g_bank[0].bank._3565_ gains 7.0 ps
   spare: g_bank[0].bank.disabled[5]$_SDFF_PP0_ at -52.2 ps: buffer after rebuffer34587 gains 67.5 ps
   spare: g_bank[0].bank.disabled[5]$_SDFF_PP0_ at 15.3 ps: buffer after rebuffer34165 gains 10.8 ps

Five ``BUFx6f`` (``clockfix_0`` to ``clockfix_4``) were kept; the moved registers' worst paths end at 49.4, 21.4 and 26.1 ps in the stage's timing, in which release 1.2's own worst endpoint reads 14.4 ps against +20.1 ps at sign-off. Hold repair found no end below 3 ps at FF and added no cell; the moved registers capture later, and sign-off's worst hold end is now the scan input of ``g_bank[0].bank.disabled[1]`` at +6.2 ps.

Routing
-------

The stage removed the fill, routed the 49 changed nets (the three clock leaves and the 46 tie nets) and, after the buffers, 10 more, each time incrementally. Detailed routing ended with 0 violations in both rounds (406 and 6 at the first pass), and sign-off's routing check passed with 0 router violations. Sign-off counts 463 nets whose wiring differs from release 1.2, the router having moved neighbours of the changed nets.

``make routing-margin`` routes every signal net of each final database again in guides with the 10% reserve on M2 to M7:

.. list-table::
   :header-rows: 1

   * - release
     - gcell edges over the reserve
     - use of M2 to M7
     - die above detailed routing's estimate
   * - 1.2
     - 27 (M2 9, M4 14, M6 4)
     - 40.47%
     - 31.0%
   * - 1.3
     - 26 (M2 5, M3 1, M4 10, M6 10)
     - 40.49%
     - 31.2%

The spares cost no routing margin: each tie net is a few micrometres long. Both figures are above the 2 to 13 edges that release 1.0 recorded in its own flow (runs/08), because this measure routes the whole block again at once rather than incrementally.

Before and after
----------------

.. list-table:: Sign-off figures, release 1.2 (runs/15) and the trial run of release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup WNS at SS, func, capture, mbist
     - +20.1 ps
     - +20.1 ps (``g_bank[1].bank.result_snap[80]``, as in 1.2)
   * - hold WNS at FF, every mode
     - +7.9 ps
     - +6.2 ps
   * - shift setup at SS
     - +0.73 ns
     - +0.73 ns
   * - setup endpoints within 25 and 50 ps at SS (func, capture and mbist, 37,459 endpoints)
     - 2 and 1,040 (runs/17)
     - 1 and 1,060
   * - power on the workload (TT)
     - 95.25 mW
     - 95.25 mW
   * - IR drop, worst rail
     - 1.53%
     - 1.53%
   * - standard-cell leakage at SS (TT), ``make leakage-report``
     - 0.4236 mW (0.0439)
     - 0.4296 mW (0.0445), 26.0% of 1.1's
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 511, 0, 0, 0
   * - placed cells
     - 92,110
     - 92,621

The spares leak 5.8 uW at SS and the five buffers 0.1 uW. The own checks passed on the 1.3 netlist and DEF: scan shift through all 24 chains, reset X on the patched RTL and the netlist, MBIST through the TAP in 1,406 cycles, the cell mix (SLVT 1.7% of 92,621 cells, hold buffers 5.01% of cell area) and the scan structure with the 46 spare flops off every chain. ``make spare-equivalence`` proved the 1.3 final netlist without its spares equal to the 1.2 one (EQUIVALENT, strict, 2.9 s).

What failed or went unchecked
-----------------------------

- The plan's distance is 35 um, not the 20 um first aimed at, because the centre's west end has no free room. A fix on a path within 55 ps of zero at SS needs an x2 spare or a group nearer than the limit.
- The stage keeps every spare's pins clear of the M5 straps and the groups out of the pin bands; checks/spare_cells.py does not check either, and no own check reads the straps.
- Hold at FF fell from +7.9 to +6.2 ps, at the moved register's scan input.
- The stage's timing was not compared again with sign-off's endpoint by endpoint (``make leakage-guard`` measures that for release 1.2 only).
- Sign-off needed no constraint, exception or ``[[allow]]`` for the spares: its structure and constrained checks passed with the spare flops' clock pins tied low.
