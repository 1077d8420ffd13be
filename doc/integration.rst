Coriander-VP integration
========================

Coriander-VP is delivered to the core as one hard block, ``coriander``, a 5:1 strip placed between rename on its north edge and the load/store unit on its south edge. The reorder buffer meets its west edge, and the register port, the TAP, the scan channels and ``test_mode`` enter on its east edge. What is seen at the ports and through the registers is specified in doc/interface.rst.

This document describes release 1.4, the layout in build/coriander_metal. Release 1.4 is release 1.3 with allocation disable, bit 14 of the ``CONTROL`` register (read/write, reset to 0 with the core reset), which is specified in doc/spec.rst (Training, Allocation disable) and doc/interface.rst (Register port). With the bit at 0 the block behaves as release 1.3. The bit was made by a change of metal and vias alone on the final database of release 1.3, from 7 of its 506 spare cells (Spare cells below). The register ``reg_port.alloc_disable`` is the spare flop ``spare_x394_y016_flop``, and spare gates form its next state, gate the allocation request of each retire lane and add the bit to the read data. No cell was added, removed, moved or resized, fill included (doc/layout.rst, Allocation disable by metal ECO, and runs/18_metal_eco.rst).

Release 1.3, the layout of commit 357ca89, is release 1.2 with 46 groups of spare cells in free sites, and with three registers moved from a clock leaf of clock gates to an ordinary leaf and five buffers on the paths that the move made late (doc/layout.rst, Spare cells and clock repair, and runs/16_spare_cells.rst). Its function is 1.1's. Release 1.2, the layout of commit f941479, is release 1.1 with standard cells swapped to a higher threshold voltage (SLVT to LVT, LVT to RVT) on 1.1's final database, to cut leakage. No cell, net, wire or via changed (doc/layout.rst, Leakage recovery, and runs/14_leakage_swap.rst). Release 1.1, the ECO layout of commit f714c4f, added the component disable bits to the ``CONTROL`` register (bits 13:8, reset value 0), which are specified in doc/spec.rst (Component disable) and doc/interface.rst. With the six bits at 0 the block behaves as release 1.0. The bits were added as a functional ECO on the routed database of release 1.0, the signed-off layout of commit 2a11cbf (runs/11_signoff.rst), and the ECO is recorded in runs/12_eco_disable_bits.rst.

Sign-off's frozen check of the ECO configuration (signoff/coriander_eco.toml) held the ports, the pins, their order and the outline to the final DEF of release 1.0 and found no change, that of release 1.2 (signoff/coriander_leakage.toml) held them, the placement, the clock tree, the logic and every routing and via layer to the final DEF of release 1.1, and that of release 1.3 (signoff/coriander_spare.toml) held the ports, pins, pin order, outline, placement, logic and clock tree to the final DEF of release 1.2, but for the spares and the three moved registers. That of release 1.4 (signoff/coriander_metal.toml) holds the ports, pins, pin order, outline, placement, base layers and clock tree to the final DEF of release 1.3, with one exception, the spare flop ``spare_x394_y016_flop``, which became a sink of the clock tree. In the sign-off run of the 1.4 layout (runs/18_metal_eco.rst) it found no other change, and no cell was added, removed, moved or resized. The stage routed 22 nets again, and sign-off counts 163 nets rerouted, because the router also moved wires of their neighbours. A change of metal and vias moves no cell or pin, so the outline, the pin table, the supply pins, the bump plan and the clock tree's cells hold for all five releases. The scan chains hold for releases 1.0 to 1.3, and release 1.4 adds its register to chain 4 (Scan chains).

The power, drop, leakage and timing figures below were measured on the 1.4 layout in build/coriander_metal, in the whole sign-off run of commit 2a33f1d (runs/19_signoff_1_4.rst, which gave the same figures as the run of runs/18_metal_eco.rst) or by the script named with them. Other figures name the layout they were taken on. The generated tables of clock latency, port slack and scan chains need a passing sign-off run of the layout, and each caption names its release. The scripts are run again on each new layout (``make pins``, ``make utilization``, ``make clock-report``, ``make views``, ``make check-views``, ``make checks``, ``make integration-tables``, for 1.3 ``make spare-checks`` and ``make leakage-report``, and for 1.4 ``make metal-checks``, ``make metal-check-spares`` and ``make metal-leakage-report``).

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

Utilization is counted as standard cells, taps and macros over the core, as the floorplan counts it against the specification's 63%. That target holds for the synthesized netlist, and the clock trees, port buffers and repairs add cells after it. Release 1.0 had 91,516 standard cells and a utilization of 69.42%. Release 1.4 has the die, core, macros and standard cells of release 1.3, because its change added, moved and resized no cell. Sign-off's placement check counts utilization in the same way, and in run 11 it reported the same 69.42% as flow/utilization.py on the layout of commit 2a11cbf.

Abstract and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The hand-off abstract is build/coriander_metal/views/coriander.lef, which ``make views`` writes from the final database of the 1.4 layout with flow/scripts/abstract.tcl. It gives the outline as a block of 405.27 by 84.51 um with its origin at the lower left corner, the 724 signal pins on M4 and M5, and the M9 straps of VDD and VSS as the supply pins.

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

No later release changed the signal pins, the outline or the supply pins that the table describes, and sign-off's frozen check held them for each. Each signal pin is a 0.024 by 0.084 um rectangle that ends at the outline. Its cut-out is as deep as the pin and wider than it by the layer's minimum spacing (0.024 um) on either side, so the core reaches the pin from outside the outline on the layer of the pin. The abstract carries no implant layer.

Inside the block, signals are routed on M2 to M7 and the supply uses M1, M2 and M5 to M9. Global routing keeps 10% of the capacity of M2 to M7 in reserve, for metal ECOs inside the block (runs/08_routing_margin.rst). The metal change of release 1.4 was routed on M2 to M7 as well, and sign-off's routing check found no signal wire above M7 in the 1.4 layout (runs/18_metal_eco.rst). The core places no cell inside the outline. The abstract leaves M8 open between the block's straps and M9 open between its supply pins. A route of the core over the block on these two layers is therefore legal by the abstract, but none has been tried and its coupling into the block has not been analysed. The block needs no keep-out outside its outline, and the bump landings (16 um) on the M9 straps are its only connection from above (Supply).

The final stage wrote an abstract of its own (build/coriander/coriander.lef) up to the layout of commit 8021c8d. It blocks every layer over the whole outline, the pins and the M9 straps included, and must not be used (runs/09_views.rst).

The pins face their neighbours only in R0. Rename and the predictions are on the north edge over the centre, the load/store unit on the south edge over the centre, ``clk`` and ``rst_n`` together at the middle of the south edge under the root of the core clock tree, and the reorder buffer on the west edge. The register port, the TAP, the scan ports and ``test_mode`` are on the east edge. Other orientations have not been checked.

Pins
----

The tables are generated from the final DEF by flow/pin_table.py (``make pins``), here from the final DEF of release 1.0, the signed-off layout of commit 2a11cbf (runs/11_signoff.rst). That DEF is byte for byte the one of commit 2ced6ef, on which the table was taken in a clean checkout. The tables hold for releases 1.1 to 1.4 as well, since sign-off's frozen check of each found the ports, pins and pin order unchanged. Each row is one port, a bus taking one row. Positions are the pin centres in um from the die origin, along the edge. The pin placer orders the pins of all ports within each region. The buses of one edge therefore interleave, and a row gives the span of a bus rather than a contiguous group.

.. include:: pins.rst

Supply
------

The block's supply pins are its M9 straps (the table above), 1.6 um wide and a VDD and VSS pair every 5.4 um, across the full height of the core. The core's supply is expected to reach them from bumps at a 50 um pitch that alternate VDD and VSS along both axes. flow/scripts/bumps.tcl (``make bumps``) centres that array on the die and writes the feed points into signoff/bumps.toml. On the layout of commit 8021c8d it reported 8 columns by 2 rows from (27.635, 17.255) um, with 72 feed points for each supply. The signed-off layout of commit 2a11cbf (runs/11_signoff.rst) has the same die and the same 149 M9 straps in its final DEF, and sign-off's ir check in that run fed each rail at the 72 points of the committed signoff/bumps.toml. The later releases keep the die and the supply pins, and their sign-off configurations, signoff/coriander_metal.toml among them, take the same signoff/bumps.toml. Release 1.4 changed signal wires only, and the frozen check held its base layers to 1.3's, so the bump plan holds for it as well.

.. list-table:: Bump centres in block coordinates, from flow/scripts/bumps.tcl on the layout of commit 8021c8d, unchanged on the signed-off layout of commit 2a11cbf (runs/11_signoff.rst) and on every later release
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

The power and drop tables below are those of release 1.2, from the whole sign-off run of commit f941479 (runs/15_signoff_1_2.rst). The swap changes no cell's place or wire, so the drop moves only with the power: 2.40 mW less than release 1.1, most of it internal power of the slower RVT cells' gentler edges and 0.2 mW of leakage. Release 1.3 gave 95.25 mW (0.003 mW more, the spares' leakage) and the same drop, 1.45% on VDD and 1.53% on VSS, in the whole run of commit 357ca89 (runs/17_signoff_1_3.rst), since its spares never switch. The 1.4 layout gives 95.26 mW and the same drop, 1.53% on VSS, the worst rail, at the same points (runs/18_metal_eco.rst).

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

The die's leakage budget is set at the hot corner. The block's standard cells leak as below, from the leakage column of the timer's power report on each final layout and its extracted wires, with the timer's default activity (``make leakage-report``, for release 1.4 ``make metal-leakage-report`` into build/coriander_metal/reports/leakage.txt). The macros' leakage is part of the specification's macro power (2.0 mW for each 128 x 64 and 1.2 mW for each 64 x 64 macro) and is not in these figures. Each timing model of the hand-off views carries the standard cells' leakage at its corner as ``cell_leakage_power``.

.. list-table:: Standard-cell leakage, releases 1.1, 1.2 (runs/15_signoff_1_2.rst), 1.3 (runs/17_signoff_1_3.rst) and 1.4 (the 1.4 layout, runs/18_metal_eco.rst)
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
   * - SS (0.63 V, 100 C)
     - 1.6534 mW (SLVT 0.6005, LVT 1.0524, RVT 0.0006)
     - 0.4236 mW (SLVT 0.0889, LVT 0.1972, RVT 0.1375), 25.6%
     - 0.4296 mW (SLVT 0.0889, LVT 0.2032, RVT 0.1375), 26.0%
     - 0.4296 mW (SLVT 0.0889, LVT 0.2031, RVT 0.1375), 26.0%
   * - TT
     - 0.2054 mW
     - 0.0439 mW, 21.4%
     - 0.0445 mW, 21.7%
     - 0.0445 mW, 21.7%

The 506 spare cells of release 1.3 leak 5.8 uW at SS, and the five buffers of its clock repair 0.1 uW. Release 1.4 has the same cells, and its leakage matches release 1.3's to 0.1 uW.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 12 28 26 34

   * - port
     - place
     - period
     - relation
   * - ``clk``
     - south edge, middle, M5
     - 0.909 ns, 10 ns in shift
     - 
   * - ``reg_clk``
     - east edge, M4
     - 10 ns
     - asynchronous to ``clk``, in phase with it in shift
   * - ``tck``
     - east edge, M4
     - 20 ns, 10 ns in shift
     - asynchronous to ``clk``, in phase with it in shift

In the functional, capture and BIST modes the three clocks are asynchronous, and each crossing passes a synchronizer (Coriander-VP specification, Crossings). The mode constraints bound each crossing to one core period and check no hold across it, and the core's constraints should treat the three clocks in the same way. In shift the tester drives all three at 10 ns in phase, and the two chain crossings through lockup latches are timed as synchronous paths.

Latency is the arrival of a register's active clock edge at its clock pin, taken from the clock port, midway between the early and late arrival under the 5% derates. The port budgets count the clock in the same way. Skew is the latest latency of a group less the earliest. The port registers of an interface are the first registers behind each of its inputs and the last in front of each of its outputs, which are the ends of the paths that its budgets bind. The macros' clock pins are not counted. The one falling-edge register, the TAP's ``tdo`` flop, is measured from the falling edge of ``tck``, and it is the one scan port register of ``tck``.

.. include:: generated/clock_latency.rst

Sign-off bounds the spread of the ``clk`` port registers around the mean latency to 5% of the period (45.45 ps). The clock tree stage of release 1.0 built the ``tck`` tree from 9 buffers in three levels, and the later releases kept it. The neighbours' registers should be clocked at the block's mean latency of their clock, because the port budgets below count from it. The Liberty views give the block's clock tree delay as clock tree path arcs of each clock port.

Release 1.4 adds one sink to the ``clk`` tree and no buffer. The register ``reg_port.alloc_disable`` (instance ``spare_x394_y016_flop``) is clocked from ``clknet_leaf_174_clk``, the leaf of its nearest ordinary register. On the 1.4 layout ``make clock-report`` puts it 5.3 ps before the mean latency of ``clk`` at SS, and the skew of the 16,835 ``clk`` registers stays 32.1 ps (build/coriander_metal/reports/clock_report_slow.txt). Sign-off's timing of the 1.4 layout gives a skew of 28.5 ps and the port registers of ``clk`` within 12.8 ps of the mean, as for release 1.3 (runs/18_metal_eco.rst).

Port budgets
------------

A budget is the share of the clock period that the specification gives the neighbour, counted from the mean clock arrival at the block's registers. At an input, the neighbour's data must arrive at the pin no later than the budget after the clock edge, and may change from the edge on. At an output, the neighbour may take up to the budget from the pin to its capturing register, setup included, and may need no hold time beyond its clock edge. The inputs were timed driven by a ``BUFx2_ASAP7_75t_R`` and the outputs into 10 fF. A neighbour that drives a port more weakly or loads it more heavily must be timed again with the block's views.

.. list-table:: Port budgets of the specification (signoff/coriander.limits.toml, signoff/coriander.toml)
   :header-rows: 1
   :widths: 22 30 10 20 18

   * - neighbour, edge
     - ports
     - clock
     - modes
     - budget at inputs and outputs
   * - rename, north
     - ``ren_*``, ``prd_*``
     - ``clk``
     - func, capture, mbist
     - 364 ps
   * - load/store unit, south
     - ``lsu_*``
     - ``clk``
     - func, capture, mbist
     - 409 ps
   * - reorder buffer, west
     - ``rob_*``
     - ``clk``
     - func, capture, mbist
     - 500 ps
   * - register port, east
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - all four
     - 4 ns
   * - TAP, east
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - func, capture, mbist
     - 8 ns (40% of the 20 ns period)
   * - TAP, east
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - shift
     - 4 ns (40% of the 10 ns period)
   * - scan channels, east
     - ``scan_in``, ``scan_out``, and ``scan_en`` where it is not held
     - ``clk``
     - shift
     - 2 ns (20% of the 10 ns period)
   * - scan channels, east
     - ``scan_in``, ``scan_out``, and ``scan_en`` where it is not held
     - ``clk``
     - func, capture, mbist
     - 181.8 ps (20% of the period)

``scan_en`` is held by case analysis in all modes but capture, where its 181.8 ps applies. ``test_mode`` is static and has no budget. In shift the rename, load/store and reorder buffer ports carry no transfer, and their paths are only bounded to one shift period with no hold check. ``rst_n`` and ``reg_rst_n`` are asynchronous. Their paths are bounded to one core period, or to one ``reg_clk`` or ``tck`` period where they force ``reg_ack``, ``reg_rdata`` or ``tdo`` low, with no hold check.

The budgets are met in every mode at all three corners in sign-off's timing of the hand-off layout. In the sign-off run of the 1.4 layout (runs/18_metal_eco.rst) the block's worst setup slack at SS is +20.0 ps and its worst hold slack at FF +6.3 ps, on the same paths as in release 1.3, and shift setup has +0.73 ns. The paths that the metal change touched end far from those limits. The tables give the least slack of a path from or to a port of each interface, from a passing sign-off run on the same DEF, which the caption names. The timing tables keep only the worst path into each endpoint, so a port path that ends where a worse internal path ends is not counted. In shift, ``tdo`` is timed against its budget of 4 ns although it changes on the falling edge of ``tck``, as IEEE 1149.1 requires.

.. include:: generated/port_slack.rst

The reorder buffer and load/store budgets cannot be relaxed. The load/store inputs are timed with a minimum input delay of zero, and flat timing at the level above can read hold inside the block a few picoseconds worse than the block alone. The core should therefore keep the minimum input delay of ``lsu_*`` at or above zero and check those paths flat. Paths that start or end at a macro rest on the macros' timing (Estimates).

Resets
------

``rst_n`` resets the core clock domain and, through a separate synchronizer on ``tck``, the TAP. ``reg_rst_n`` resets the register port on ``reg_clk``. Each domain can be reset alone. The fields of ``CONTROL``, allocation disable (bit 14) included, are held in the core domain, reset with ``rst_n`` only and are kept through ``reg_rst_n``. A reset asserts at once, because the synchronizers are cleared asynchronously, and is released on the second edge of the domain's clock after the pin rises. A clock that does not run holds its domain in reset.

.. list-table:: Outputs during ``rst_n`` alone, in functional mode
   :header-rows: 1
   :widths: 26 36 38

   * - output
     - while ``rst_n`` is low
     - in the first cycle after its release
   * - ``ren_ready``
     - 0 at once
     - 0, and rises at the 131st ``clk`` edge after the release, the first edge after the release counting as the first (2 for the synchronizer, 128 for the table clear, 1 for the ready register)
   * - ``prd_valid``, ``prd_tracked``, ``prd_use``, ``prd_id_k``, ``prd_value_k``
     - 0 from the first ``clk`` edge after ``rst_n`` falls
     - 0, until a load accepted after ``ren_ready`` rises is answered
   * - ``lsu_squash``, ``lsu_squash_id_k``
     - 0 from the first ``clk`` edge after ``rst_n`` falls
     - 0, until a result of a load tracked after the reset mispredicts
   * - ``reg_ack``, ``reg_rdata``
     - unchanged, and an access waiting for the core is held
     - the held access completes once the core has left reset
   * - ``tdo``
     - 0 at once, and the TAP goes to Test-Logic-Reset at the next ``tck`` edge
     - 0, and the TAP leaves reset at the second ``tck`` edge after the release
   * - ``scan_out``
     - the last flop of each chain
     - the last flop of each chain

.. list-table:: Outputs during ``reg_rst_n`` alone
   :header-rows: 1
   :widths: 26 36 38

   * - output
     - while ``reg_rst_n`` is low
     - in the first cycle after its release
   * - ``reg_ack``, ``reg_rdata``
     - 0 at once
     - 0, and the first request after the release is served normally
   * - all other outputs
     - unchanged
     - unchanged

The requester lowers ``reg_req`` while ``reg_rst_n`` is asserted. A TAP reset (five ``tck`` edges with ``tms`` high) changes no output, since ``tdo`` is 0 outside Shift-DR and Shift-IR. An answer or squash that the core domain registered before ``rst_n`` fell completes its cycle.

``scan_out`` follows the last flop of its chain in all modes. At the end of several chains that flop is a datapath register without reset, so ``scan_out`` can be unknown after reset in a four-state simulation. It carries no function outside test and must feed nothing but the scan channels.

The four-state reset check (checks/reset_x.py, ``make check-reset-x-netlist``) follows ``ren_ready``, ``prd_valid``, ``prd_tracked``, ``prd_use``, ``lsu_squash``, ``reg_ack`` and ``tdo`` for 400 cycles after the release of ``rst_n``, from unknown registers and from three random start states, with a lookup and a register read. In the whole run of commit 357ca89 (Whole sign-off run of release 1.3) it passed on the 1.3 netlist and on the patched RTL. The bits were known in all 400 cycles of every run, every random start gave the same trace, and both requests were answered. The data outputs are reset to 0 in the RTL, but their values in reset are not checked on the netlist. The testbench's ``reset`` and ``registers`` runs (Coriander-VP verification) apply each reset alone in mid-traffic. In the same run they passed in sign-off's gate-level simulation on the synthesized and the final netlist of the 1.3 configuration. On release 1.4 the reset check passed on the 1.4 RTL and netlist (``make metal-checks``), and the ``reset`` and ``registers`` runs passed in the gate-level simulation of the sign-off run of the 1.4 layout (runs/18_metal_eco.rst).

In test mode (``test_mode`` high) the synchronizers are bypassed and each reset pin drives the resets of its domain directly. The tester then holds ``rst_n`` low across at least two edges of ``clk`` and ``tck``, and ``reg_rst_n`` across two edges of ``reg_clk``.

Test
----

.. list-table:: Pin settings of each mode (Coriander-VP specification)
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` at 0.909 ns, ``reg_clk`` at 10 ns, ``tck`` at 20 ns
   * - shift
     - 1
     - 1
     - ``clk``, ``reg_clk`` and ``tck`` at 10 ns in phase, from the tester
   * - capture
     - 1
     - 0
     - ``clk`` at 0.909 ns, the others as in func
   * - mbist
     - 0
     - 0
     - as in func

Scan chains
~~~~~~~~~~~

All flops except the six reset synchronizer stages and the unused spare flops are scan flops. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and both ends are on the east edge. One chain carries the registers of ``tck`` and ``reg_clk`` at its head: the falling-edge ``tdo`` flop first, then the other flops of ``tck``, then those of ``reg_clk``, and then flops of ``clk``. Each of its two changes of clock has a lockup latch (``DLLx1``) on the launching clock. All other chains hold flops of ``clk`` only. The 18 registers that the ECO of release 1.1 added joined the chains of their nearest neighbours on the same clock branch. The register of release 1.4 (``spare_x394_y016_flop``) was spliced into chain 4 in metal, between ``verify.squash_count[12]`` and ``reg_port.predict_enable``. Chain 4 is therefore one flop longer than in release 1.3 and inverts, and the chains hold 708 to 714 flops.

A scan flop passes its data on inverted, because ``SDFH`` has only ``QN``, so a chain of odd length inverts.

.. include:: generated/scan_chains.rst

The scan stage puts the ``tck`` and ``reg_clk`` registers at the head of the chain whose band holds the middle of those registers, so the number of that chain moves with placement (chain 10 on the layout of commit 8021c8d, chain 11 in releases 1.0 to 1.4). Chain lengths, ends and polarity can change in the same way. Test patterns must therefore be generated from the chain order file of the layout that is taped out.

In the whole run of commit 357ca89 (Whole sign-off run of release 1.3), the scan structure check (checks/scan_structure.py, ``make check-scan-structure``) traced the chains through the 1.3 netlist and passed with 17,011 flops on 24 chains, a spread of 0.84%, a lockup latch at both crossings and the 46 spare flops off every chain. The shift simulation (checks/scan_shift.py, ``make check-scan-shift``) on the same netlist found exactly the odd chains inverted and read back all 17,011 flops in 746 shift cycles. On the 1.4 netlist the same two checks (``make metal-checks``) passed with 17,012 flops on the 24 chains and the 45 unused spare flops off every chain (runs/18_metal_eco.rst).

The chain order file (scan_chains.txt) lists each chain from the flop fed by ``scan_in`` to the flop that drives ``scan_out``, one line per flop with its chain, position, instance and clock, and the lockup latches as comment lines. It is written with the final netlist and matches it only.

Shift and capture
~~~~~~~~~~~~~~~~~

A test pattern is applied as follows.

#. ``test_mode`` is raised and held for the whole test, and the resets are applied as described under Resets.
#. ``scan_en`` is raised, and ``clk``, ``reg_clk`` and ``tck`` are driven together at 10 ns. Each ``scan_in[k]`` must be stable within 2 ns of the rising edge, and each ``scan_out[k]`` is valid from 2 ns before the next rising edge until that edge. The input of the chain that begins with the ``tdo`` flop is taken by that flop in the middle of the cycle, the other inputs at the rising edge. The longest chain (Scan chains) sets the number of shift cycles.
#. ``scan_en`` is lowered, and ``clk`` gives its capture edges at 0.909 ns while ``reg_clk`` and ``tck`` run as in the functional mode. While ``clk`` runs at that period, ``scan_en`` is timed with its capture budget of 181.8 ps.
#. ``scan_en`` is raised again and the response is shifted out while the next pattern is shifted in.

The TAP is not used while the chains shift.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 without TRST and has a 4-bit instruction register. Its instructions and data registers are specified in the Coriander-VP interface. Data are shifted least significant bit first, ``tdi`` is sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling edge.

Memory BIST runs March C- on all 28 macros at once, with both backgrounds, in 1,280 core cycles plus its pipeline. It is started and read through the TAP with ``rst_n`` released and ``clk`` running at its functional period:

#. After ``rst_n`` rises, ``tck`` gives at least two edges, and five edges with ``tms`` high put the TAP in Test-Logic-Reset with ``IDCODE`` selected. A 32-bit scan of the data register returns ``32'h1C0D_E001``.
#. ``MBIST_CTRL`` (``4'b1000``) is loaded, and a 1-bit data scan of 1 applies the start bit at Update-DR. The rising edge of the start bit starts the run once it has crossed into ``clk``. ``ren_ready`` falls for the run and the table clear after it.
#. ``MBIST_STATUS`` (``4'b1001``) is loaded, and bit 0 (done) is polled with 1-bit data scans, each of which takes five ``tck`` cycles from Update-DR through Select-DR.
#. Once done reads 1, a 30-bit scan returns done (bit 0), the fail bit (bit 1, the OR of the flags) and the fail flag of each macro (bits 29:2, macro 0 to 27, numbered as in the Coriander-VP specification). The flags read 0 while the run is in progress.

After the run, the tables are cleared in 128 cycles before ``ren_ready`` rises, and ``rst_n`` aborts a run. The BIST check (checks/mbist_tap.py, ``make check-mbist``) drives this sequence at the 20 ns ``tck`` on the final netlist. In the whole run of commit 357ca89 (Whole sign-off run of release 1.3) it read the IDCODE on the 1.3 netlist, saw done 1,406 core cycles after the Update-DR of the start bit and found all 28 macros passing, against the specification's 2,000 cycles. The figure includes the crossings and up to one poll. The testbench's ``mbist`` run gave 1,398 cycles on the RTL in the same way, in the same run. On release 1.4 the BIST check found all 28 macros passing on the 1.4 netlist (``make metal-checks``), and the ``mbist`` run gave 1,398 cycles on the 1.4 RTL in the sign-off run of the 1.4 layout (runs/18_metal_eco.rst).

Spare cells
-----------

Release 1.3 placed 46 groups of spare cells for later fixes by a change of metal and vias alone. Each group has one LVT cell of each function that a typical fix needs, at the drive that the block's logic uses most: ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``AO22x1``, ``OA22x2`` (with the inverter, a two-input mux, which the kit lacks) and the scan flop ``SDFHx1``, and one ``TIELOx1``. Every input of an unused spare, the flop's ``CLK``, ``SE``, ``SI`` and ``D`` included, is on the group's tie net, and every output is open. The spares are dont-touch in the database and ``FIXED`` in the DEF, and the unused spare flops are on no scan chain. A cell is named ``spare_xXXX_yYYY_FUNCTION`` after its group's grid point in whole micrometres, its tie net ``spare_xXXX_yYYY_tielo``. doc/spares.rst lists the groups and their places with the spares in use (``make metal-spare-table``), and runs/metal_map_1_4.png shows them (``make metal-map``).

25 groups stand in the centre, 8 in bank 0's macro group, 10 in bank 1's and the blacklist's, 1 in the west strip and 2 in the east strip, outside the macros' halos and the bands along their pin edges, and each spare's pins keep a stretch clear of the M5 straps. In release 1.3 every logic cell lay within 35 um (Manhattan) of a full group, 33.5 um at most (``make check-spares``). At SS a detour of 35 um out and back on M2 to M5 adds about 37 ps through an x2 spare and 54 ps through an x1 spare (doc/layout.rst, Spare cells and clock repair), so a fix on a path within 55 ps of zero should use an x2 spare or a nearer group.

Release 1.4 used 7 spares in 5 groups for the allocation disable bit, wired as the edit list build/coriander_metal/edits.txt gives them.

.. list-table:: Spares used by release 1.4 (runs/18_metal_eco.rst)
   :header-rows: 1
   :widths: 20 22 58

   * - group
     - cells used
     - use
   * - x394_y016
     - flop, AO22, inverter
     - the register ``reg_port.alloc_disable`` and its next state from the ``CONTROL`` write terms and its own value, on ``clknet_leaf_174_clk`` and on chain 4
   * - x388_y042
     - AO22
     - bit 14 of the read data (``reg_port.core_rdata[14]``)
   * - x295_y043
     - buffer
     - drives the inverted bit from the register port, at the east end, towards the trainer
   * - x203_y043
     - AND2
     - gates the allocation request of retire lane 0 (``trainer.gen_lane[0].stage3_alloc``)
   * - x208_y063
     - AND2
     - gates the allocation request of retire lane 1 (``trainer.gen_lane[1].stage3_alloc``)

The other 499 spares are as release 1.3 left them. ``make metal-check-spares`` holds both to the edit list and reports what is left (build/coriander_metal/reports/spare_cells.txt). 41 of the 46 groups are still full. The five used groups keep their other cells, but x203_y043 and x208_y063 have no AND2 left, x295_y043 no buffer, x388_y042 no AO22, and x394_y016 no flop, AO22 or inverter. The farthest logic cell from a full group is now ``scan_in_buffer_0`` at 61.99 um, and 1,189 of the 92,122 logic cells are more than 35 um from one. A fix among those cells takes the free cells of a partly used group or accepts a longer detour.

A fix connects a spare in these steps, all on metal and vias. Cut the spare's input pins off the tie net, leaving the tie cell on whatever inputs stay unused, and wire them to the nets that the fix needs. Wire the output to its loads, cutting the loads' old connections. For a spare flop, also connect ``CLK`` to the nearest ordinary leaf of the ``clk`` tree, and either keep ``SE`` and ``SI`` tied (the flop then stays off the chains and untested) or splice it into a chain, as release 1.4 did, in which case the chain order file, the test patterns and the scan checks must be updated. The dont-touch of the spares and their tie nets forbids a connection in the database, so the edit must lift it and set it again afterwards. Global routing keeps 10% of M2 to M7 in reserve, and when every net is routed again at once, ``make routing-margin`` found 26 gcell edges over that reserve in release 1.3 (27 in release 1.2), at bank 0's macro pin edges and in the centre. A fix there has less room. ``make metal-routing-margin`` found 20 in release 1.4, a difference within the global router's spread between runs rather than room gained (runs/18_metal_eco.rst).

Hand-off files
--------------

``make views`` builds all the hand-off files of the 1.4 layout into build/coriander_metal, through the ECO stage of release 1.1, the swap of release 1.2, the spare stage of release 1.3, the metal stage of release 1.4, the final stage and the GDS merge.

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

The hand-off files of release 1.4 are in build/coriander_metal, and the views in build/coriander_metal/views (the LEF is build/coriander_metal/views/coriander.lef), built from the 1.4 layout with the Liberty of all three flavours. ``make check-views`` holds the abstract and the timing models to the layout that they stand for (doc/checks.rst). On the 1.4 layout the abstract check passed on all 726 pins, and the timing models passed against flat timing at SS, FF and TT (runs/18_metal_eco.rst). In the whole run of commit 357ca89 (runs/17_signoff_1_3.rst), the abstract check of release 1.3 passed on 4,606,253 routed shapes, and its timing models with a largest difference of 2.20 ps, each carrying its standard-cell leakage. The pins and the outline are those of release 1.0, because the spare stage and the metal stage changed wires inside the block only.

The mode constraints name pins inside the block and serve flat timing with the netlist and its parasitics. They are in ps and fF, the units of the kit's Liberty. The timing views are written one corner to a session, from the functional constraints without their driving cells, and serve timing of the block as one cell. The GDS holds no layout of the macros, which must be merged from the memories' source for the chip.

The timing models keep the constraints' 5% derates in their setup and hold figures but not in their delay arcs. The level above must therefore apply its own derate to the models' delay arcs and none to their setup and hold arcs, so that each figure is derated once (runs/09_views.rst, doc/checks.rst). The models' setup figures of ``rst_n`` and ``reg_rst_n`` are not held to flat timing, because the one-period bound on the reset paths is an exception that no timing model carries. Those paths are timed with the mode constraints, the netlist and its parasitics.

Estimates
~~~~~~~~~

The macros have one timing view, a typical one, which is used at all corners with a 10% derate on either side. The following figures rest on it and are estimates:

* the setup and hold slack of the paths that start or end at a macro, at all corners, and the minimum period of the macros' clock pins,
* the power (95.26 mW on the 1.4 layout, runs/18_metal_eco.rst) and the static drop, which also take the specification's macro power,
* the arcs of the timing views wherever a macro lies on them.

The port budgets, the clock latencies and the scan and reset figures do not rest on the macros' timing. The macros enter them only through the capacitance of their pins.

Not checked
~~~~~~~~~~~

The block has not yet been placed in a core, and the abstract, the timing views and the bump plan have not been used at a higher level. Orientations other than R0 have not been checked. The models' combinational arcs, minimum period, pulse widths, pin capacitances and transition limits are not compared with the layout.

In the sign-off run of the 1.4 layout (runs/18_metal_eco.rst), sign-off's DRC, on the GDS merged with the layouts of all three flavours, left out 112,092 markers of the rules that stock blocks break too (112,060 for release 1.3, 111,971 for release 1.2, 112,040 for release 1.0). Its LVS traced the metal to the cells' pins without extracting devices, because the kit has no LVS deck. Both took the macros as black boxes with their LEF pins.
