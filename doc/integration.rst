Coriander-VP integration
========================

Coriander-VP is delivered to the core as one hard block, ``coriander``, a 5:1 strip placed between rename on its north edge and the load/store unit on its south edge. The reorder buffer meets its west edge, and the register port, the TAP, the scan channels and ``test_mode`` enter on its east edge. What is seen at the ports and through the registers is specified in doc/interface.rst.

This document describes release 1.3, the layout of commit 357ca89. Release 1.3 is release 1.2 with 46 groups of spare cells in free sites, for later fixes by a change of metal and vias alone (Spare cells below), and with three registers moved from a clock leaf of clock gates to an ordinary leaf, with five buffers on the paths that the move made late (doc/layout.rst, Spare cells and clock repair, and runs/16_spare_cells.rst). No cell of release 1.2 moved, was removed or changed master, and the function is 1.1's. Release 1.2, the layout of commit f941479, is release 1.1 with standard cells swapped to a higher threshold voltage (SLVT to LVT, LVT to RVT) on 1.1's final database, to cut leakage; no cell, net, wire or via changed (doc/layout.rst, Leakage recovery, and runs/14_leakage_swap.rst). Release 1.1, the ECO layout of commit f714c4f, added the component disable bits to the ``CONTROL`` register (bits 13:8, reset value 0), which are specified in doc/spec.rst (Component disable) and doc/interface.rst. With the six bits at 0 the block behaves as release 1.0. The bits were added as a functional ECO on the routed database of release 1.0, the signed-off layout of commit 2a11cbf (runs/11_signoff.rst), and the ECO is recorded in runs/12_eco_disable_bits.rst.

Sign-off's frozen check of the ECO configuration (signoff/coriander_eco.toml) held the ports, the pins, their order and the outline to the final DEF of release 1.0 and found no change, that of release 1.2 (signoff/coriander_leakage.toml) held them, the placement, the clock tree, the logic and every routing and via layer to the final DEF of release 1.1, and that of release 1.3 (signoff/coriander_spare.toml) held the ports, pins, pin order, outline, placement, logic and clock tree to the final DEF of release 1.2, but for the spares and the three moved registers. The outline, the pin table, the supply pins, the bump plan, the clock tree's cells and the scan chains therefore hold for all four releases. The power, drop, leakage and timing figures below were measured on the 1.3 layout in build/coriander_spare, each by the script or sign-off check named with it; other figures name the layout they were taken on. The scripts are run again on each new layout (``make pins``, ``make utilization``, ``make clock-report``, ``make views``, ``make check-views``, ``make checks`` and, for 1.3, ``make spare-checks`` and ``make leakage-report``).

Outline
-------

The block is placed unrotated (R0). Its outline is the die of the layout, and the core is inset from it by 2.16 um (eight rows) on all four sides. That margin holds the signal pins and no cells. The 28 macros stand in two rows inside the core, with the logic that all lanes share in the centre between the two bank groups (doc/floorplan.rst).

.. list-table:: Areas of the ECO layout of commit f714c4f (release 1.1), from flow/utilization.py on its final DEF (``make utilization``, build/coriander_eco/reports/utilization.txt)
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - value
   * - die (block outline)
     - 405.270 by 84.510 um, 34,249.37 um2, origin at its lower left corner
   * - core
     - 400.950 by 80.190 um at (2.160, 2.160), 32,152.18 um2
   * - standard cells
     - 92,110 instances, 14,501.85 um2
   * - taps
     - 6,414 instances, 187.03 um2
   * - macros
     - 28 instances, 7,677.82 um2
   * - fillers and decaps
     - 73,591 instances, 8,198.90 um2, not counted
   * - utilization
     - 69.57% (45.69% cells and taps, 23.88% macros)

Utilization is counted as standard cells, taps and macros over the core, as the floorplan counts it against the specification's 63%. That target holds for the synthesized netlist, and the clock trees, port buffers and repairs add cells after it. Release 1.0 had 91,516 standard cells and a utilization of 69.42%. Sign-off's placement check counts utilization in the same way, and in run 11 it reported the same 69.42% as flow/utilization.py on the layout of commit 2a11cbf.

Abstract and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The hand-off abstract is build/coriander_eco/views/coriander.lef, which ``make views`` writes from the final database of the ECO layout with flow/scripts/abstract.tcl. It gives the outline as a block of 405.27 by 84.51 um with its origin at the lower left corner, the 724 signal pins on M4 and M5, and the M9 straps of VDD and VSS as the supply pins.

.. list-table:: Layers of the abstract views/coriander.lef of release 1.0, from the signed-off layout of commit 2a11cbf (runs/11_signoff.rst)
   :header-rows: 1
   :widths: 14 34 52

   * - layer
     - pins
     - obstruction
   * - M1 to M3
     - none
     - one rectangle over the whole outline
   * - M4
     - 155 signal pins of the east and west edges
     - the whole outline except a cut-out at each pin (307 rectangles)
   * - M5
     - 569 signal pins of the north and south edges
     - the whole outline except a cut-out at each pin (572 rectangles)
   * - M6 and M7
     - none
     - one rectangle over the whole outline
   * - M8
     - none
     - the block's 30 horizontal supply straps, 1.6 um wide
   * - M9
     - 74 VDD and 75 VSS straps, 1.6 um wide, across the core
     - none

The ECO changed none of the signal pins, the outline or the supply pins that the table describes. Each signal pin is a 0.024 by 0.084 um rectangle that ends at the outline. Its cut-out is as deep as the pin and wider than it by the layer's minimum spacing (0.024 um) on either side, so the core reaches the pin from outside the outline on the layer of the pin. The abstract carries no implant layer.

Inside the block, signals are routed on M2 to M7 and the supply uses M1, M2 and M5 to M9. Global routing keeps 10% of the capacity of M2 to M7 in reserve, for metal ECOs inside the block (runs/08_routing_margin.rst). The final DEF of the ECO layout, like that of release 1.0, holds no signal wire above M7. The core places no cell inside the outline. The abstract leaves M8 open between the block's straps and M9 open between its supply pins. A route of the core over the block on these two layers is therefore legal by the abstract, but none has been tried and its coupling into the block has not been analysed. The block needs no keep-out outside its outline, and the bump landings (16 um) on the M9 straps are its only connection from above (Supply).

The final stage wrote an abstract of its own (build/coriander/coriander.lef) up to the layout of commit 8021c8d. It blocks every layer over the whole outline, the pins and the M9 straps included, and must not be used (runs/09_views.rst).

The pins face their neighbours only in R0. Rename and the predictions are on the north edge over the centre, the load/store unit on the south edge over the centre, ``clk`` and ``rst_n`` together at the middle of the south edge under the root of the core clock tree, and the reorder buffer on the west edge. The register port, the TAP, the scan ports and ``test_mode`` are on the east edge. Other orientations have not been checked.

Pins
----

The tables are generated from the final DEF by flow/pin_table.py (``make pins``), here from the final DEF of release 1.0, the signed-off layout of commit 2a11cbf (runs/11_signoff.rst). That DEF is byte for byte the one of commit 2ced6ef, on which the table was taken in a clean checkout. The tables hold for release 1.1 as well, since sign-off's frozen check found its ports, pins and pin order unchanged. Each row is one port, a bus taking one row. Positions are the pin centres in um from the die origin, along the edge. The pin placer orders the pins of all ports within each region. The buses of one edge therefore interleave, and a row gives the span of a bus rather than a contiguous group.

.. include:: pins.rst

Supply
------

The block's supply pins are its M9 straps (the table above), 1.6 um wide and a VDD and VSS pair every 5.4 um, across the full height of the core. The core's supply is expected to reach them from bumps at a 50 um pitch that alternate VDD and VSS along both axes. flow/scripts/bumps.tcl (``make bumps``) centres that array on the die and writes the feed points into signoff/bumps.toml. On the layout of commit 8021c8d it reported 8 columns by 2 rows from (27.635, 17.255) um, with 72 feed points for each supply. The signed-off layout of commit 2a11cbf (runs/11_signoff.rst) has the same die and the same 149 M9 straps in its final DEF, and sign-off's ir check in that run fed each rail at the 72 points of the committed signoff/bumps.toml. The ECO layout of commit f714c4f keeps the die and the supply pins, and its sign-off configuration (signoff/coriander_eco.toml) takes the same signoff/bumps.toml.

.. list-table:: Bump centres in block coordinates, from flow/scripts/bumps.tcl on the layout of commit 8021c8d, unchanged on the signed-off layout of commit 2a11cbf (runs/11_signoff.rst) and on the ECO layout of commit f714c4f
   :header-rows: 1
   :widths: 16 42 42

   * - y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 17.255
     - 27.635, 127.635, 227.635, 327.635
     - 77.635, 177.635, 277.635, 377.635
   * - 67.255
     - 77.635, 177.635, 277.635, 377.635
     - 27.635, 127.635, 227.635, 327.635

Each bump feeds the straps of its net under its 16 um landing, at the centre of the landing and 6.4 um above and below it, because M9 is too resistive to take a bump's current from one point. A core grid that feeds the straps elsewhere or more sparsely must be analysed again with the block's current.

Sign-off's power check takes its activity from the testbench's workload run (4,618 ns in functional mode) and its cells at the typical corner. The activity comes from a simulation without cell delays, so glitch power is not included.

The power and drop tables below are those of release 1.2, from the whole sign-off run of commit f941479 (runs/15_signoff_1_2.rst). The swap changes no cell's place or wire, so the drop moves only with the power: 2.40 mW less than release 1.1, most of it internal power of the slower RVT cells' gentler edges and 0.2 mW of leakage. Release 1.3 gave 95.25 mW (0.003 mW more, the spares' leakage) and the same drop, 1.45% on VDD and 1.53% on VSS, in the whole run of commit 357ca89 (runs/17_signoff_1_3.rst), since its spares never switch.

.. list-table:: Power at the workload of release 1.2, from sign-off's power check in the whole run of commit f941479 (runs/15_signoff_1_2.rst)
   :header-rows: 1
   :widths: 60 40

   * - part
     - power (mW)
   * - macros
     - 53.66
   * - combinational logic
     - 20.40
   * - registers
     - 14.71
   * - clock network
     - 6.47
   * - total
     - 95.25

Sign-off's static analysis feeds each rail at the feed points of the bumps as ideal sources, and loads it with the workload's power at the typical corner. Static drop is linear in the load current, and the drop at 1.25 times that power is 1.25 times the measured drop. The specification allows 3% of the 0.70 V supply on each rail at 1.25 times the workload's power, for the block and the rest of the core's supply path together, since their drops add. Sign-off's ir check holds each rail to the same limit, taken as 2.4% at the workload's power. The block's share and what it leaves are derived in the table from sign-off's figures.

.. list-table:: Static drop of release 1.2, from sign-off's ir and power checks in the whole run of commit f941479 (runs/15_signoff_1_2.rst, 95.25 mW at the workload, 53.66 mW of it in the macros)
   :header-rows: 1
   :widths: 12 30 20 18 20

   * - rail
     - worst drop at the workload's power
     - at 1.25 times the power
     - limit at 1.25 times
     - left for the core's supply path
   * - VDD
     - 10.2 mV (1.45%) at (29.484, 81.810)
     - 12.7 mV (1.81%)
     - 21.0 mV (3%)
     - 8.3 mV (1.19%)
   * - VSS
     - 10.7 mV (1.53%) at (23.058, 3.780)
     - 13.4 mV (1.91%)
     - 21.0 mV (3%)
     - 7.6 mV (1.09%)

Both worst points are at the west end of the block, the VDD point on the north edge and the VSS point on the south edge, each at a leaf buffer of the ``clk`` tree. The power and the drop rest on the specification's macro power and the macros' typical-only views, and are estimates.

The die's leakage budget is set at the hot corner. The block's standard cells leak as below, from the leakage column of the timer's power report on each final layout and its extracted wires, with the timer's default activity (``make leakage-report``). The macros' leakage is part of the specification's macro power (2.0 mW for each 128 x 64 and 1.2 mW for each 64 x 64 macro) and is not in these figures. Each timing model of the hand-off views carries the standard cells' leakage at its corner as ``cell_leakage_power``.

.. list-table:: Standard-cell leakage, releases 1.1, 1.2 (runs/15_signoff_1_2.rst) and 1.3 (runs/17_signoff_1_3.rst)
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.2
     - release 1.3
   * - SS (0.63 V, 100 C)
     - 1.6534 mW (SLVT 0.6005, LVT 1.0524, RVT 0.0006)
     - 0.4236 mW (SLVT 0.0889, LVT 0.1972, RVT 0.1375), 25.6%
     - 0.4296 mW (SLVT 0.0889, LVT 0.2032, RVT 0.1375), 26.0%
   * - TT
     - 0.2054 mW
     - 0.0439 mW, 21.4%
     - 0.0445 mW, 21.7%

The 506 spare cells of release 1.3 leak 5.8 uW at SS, and the five buffers of its clock repair 0.1 uW.

Spare cells
-----------

Release 1.3 holds 46 groups of spare cells for a later fix by a change of metal and vias alone. Each group has one LVT cell of each function that a typical fix needs, at the drive that the block's logic uses most: ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``AO22x1``, ``OA22x2`` (with the inverter, a two-input mux, which the kit lacks) and the scan flop ``SDFHx1``, and one ``TIELOx1``. Every spare input, the flop's ``CLK``, ``SE``, ``SI`` and ``D`` included, is on the group's tie net, and every output is open. The spares are dont-touch in the database and ``FIXED`` in the DEF, and the spare flops are on no scan chain. A cell is named ``spare_xXXX_yYYY_FUNCTION`` after its group's grid point in whole micrometres, its tie net ``spare_xXXX_yYYY_tielo``. doc/spares.rst lists the groups and their places (``make spare-table``), and runs/spare_map_1_3.png shows them.

Every logic cell lies within 35 um (Manhattan) of a full group, 33.5 um at most (``make check-spares``). 25 groups stand in the centre, 8 in bank 0's macro group, 10 in bank 1's and the blacklist's, 1 in the west strip and 2 in the east strip, outside the macros' halos and the bands along their pin edges, and each spare's pins keep a stretch clear of the M5 straps. At SS a detour of 35 um out and back on M2 to M5 adds about 37 ps through an x2 spare and 54 ps through an x1 spare (doc/layout.rst, Spare cells and clock repair), so a fix on a path within 55 ps of zero should use an x2 spare or a group nearer than the limit.

A fix connects a spare in these steps, all on metal and vias. Cut the spare's input pins off the tie net, leaving the tie cell on whatever inputs stay unused, and wire them to the nets that the fix needs. Wire the output to its loads, cutting the loads' old connections. For a spare flop, also connect ``CLK`` to the nearest ordinary leaf of the ``clk`` tree, and either keep ``SE`` and ``SI`` tied (the flop then stays off the chains and untested) or splice it into a chain, in which case the chain order file, the test patterns and the scan checks must be updated. Global routing keeps 10% of M2 to M7 in reserve, and ``make routing-margin`` found 26 gcell edges of release 1.3 over that reserve when every net is routed again at once (27 in release 1.2), at bank 0's macro pin edges and in the centre. A fix there has less room.

Hand-off files
--------------

``make views`` builds all the hand-off files of the 1.3 layout into build/coriander_spare, through the ECO stage of release 1.1, the swap of release 1.2, the spare stage of release 1.3, the final stage and the GDS merge.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - file
     - content
     - make target
   * - 6_final.gds
     - the layout, with the macros as empty black boxes
     - ``gds``, ``views``
   * - views/coriander.lef
     - the abstract (Abstract and keep-outs)
     - ``views``
   * - views/coriander_slow.lib, views/coriander_typical.lib, views/coriander_fast.lib
     - timing views of the block at SS, TT and FF, written from views/coriander_model.sdc
     - ``views``
   * - 6_final.v
     - the netlist, with the scan chains and without taps, fillers and decaps
     - ``final``, ``views``
   * - 6_final.spef
     - extracted parasitics of the netlist
     - ``final``, ``views``
   * - views/coriander_func.sdc, _shift.sdc, _capture.sdc, _mbist.sdc
     - the constraints of each mode as the timer holds them after the tree, with the port budgets referred to the registers' clock pins
     - ``views``
   * - scan_chains.txt
     - the chain order
     - ``final``, ``views``

The hand-off files of release 1.3 are in build/coriander_spare (the LEF is build/coriander_spare/views/coriander.lef), built from the 1.3 layout with the Liberty of all three flavours. ``make check-views`` holds the abstract and the timing models to the layout that they stand for (doc/checks.rst). In the whole run of commit 357ca89 (runs/17_signoff_1_3.rst), the abstract check passed on all 726 pins and 4,606,253 routed shapes, and the timing models passed at SS, FF and TT against flat timing (largest difference 2.20 ps), each carrying its standard-cell leakage. The pins and the outline are those of release 1.0; the spare stage changed wires inside the block only.

The mode constraints name pins inside the block and serve flat timing with the netlist and its parasitics. They are in ps and fF, the units of the kit's Liberty. The timing views are written one corner to a session, from the functional constraints without their driving cells, and serve timing of the block as one cell. The GDS holds no layout of the macros, which must be merged from the memories' source for the chip.

The timing models keep the constraints' 5% derates in their setup and hold figures but not in their delay arcs. The level above must therefore apply its own derate to the models' delay arcs and none to their setup and hold arcs, so that each figure is derated once (runs/09_views.rst, doc/checks.rst). The models' setup figures of ``rst_n`` and ``reg_rst_n`` are not held to flat timing, because the one-period bound on the reset paths is an exception that no timing model carries. Those paths are timed with the mode constraints, the netlist and its parasitics.

Estimates
~~~~~~~~~

The macros have one timing view, a typical one, which is used at all corners with a 10% derate on either side. The following figures rest on it and are estimates:

* the setup and hold slack of the paths that start or end at a macro, at all corners, and the minimum period of the macros' clock pins,
* the power (95.25 mW in the whole run of commit 357ca89) and the static drop, which also take the specification's macro power,
* the arcs of the timing views wherever a macro lies on them.

The port budgets, the clock latencies and the scan and reset figures do not rest on the macros' timing. The macros enter them only through the capacitance of their pins.

Not checked
~~~~~~~~~~~

The block has not yet been placed in a core, and the abstract, the timing views and the bump plan have not been used at a higher level. Orientations other than R0 have not been checked. The models' combinational arcs, minimum period, pulse widths, pin capacitances and transition limits are not compared with the layout.

In the whole run of commit 357ca89 (runs/17_signoff_1_3.rst), sign-off's DRC of release 1.3, on the GDS merged with the layouts of all three flavours, left out 112,060 markers of the rules that stock blocks break too (111,971 for release 1.2, 112,040 for release 1.0). Its LVS traced the metal to the cells' pins without extracting devices, because the kit has no LVS deck. Both took the macros as black boxes with their LEF pins.
