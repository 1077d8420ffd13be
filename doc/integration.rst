Coriander-VP integration
========================

Coriander-VP is delivered to the core as one hard block, ``coriander``, a 5:1 strip placed between rename on its north edge and the load/store unit on its south edge. The reorder buffer meets its west edge, and the register port, the TAP, the scan channels and ``test_mode`` enter on its east edge. What is seen at the ports and through the registers is specified in doc/interface.rst.

This document describes release 1.6, the layout in build/coriander_fair. Release 1.6 has the ports, the register map, the reset values and the pins of release 1.5: every signal pin but the 48 scan ports stands where release 1.5 has it, and the scan ports stay on the east edge at the ends of their chains. It changes how the write scheduler chooses among table writes that meet on a macro, by bits of the LFSR instead of an order kept per macro (doc/spec.rst, Write scheduling, and doc/interface.rst, Ordering rules). The sources were laid out anew by flow/fix.mk, with the flow of release 1.0 (build/coriander_fair/flow), the threshold-voltage swap of release 1.2 (build/coriander_fair/leakage) and the spare stage of release 1.3, which writes the release's final files into build/coriander_fair (doc/layout.rst, Release 1.6 layout). No cell or wire of an earlier layout is kept.

The earlier releases were the following. Release 1.0 was the signed-off layout of commit 2a11cbf (runs/11_signoff.rst). Release 1.1, of commit f714c4f, added the component disable bits 13:8 of ``CONTROL`` by a functional ECO on 1.0's routed database. Release 1.2, of commit f941479, swapped 1.1's standard cells to a higher threshold voltage to cut leakage. Release 1.3, of commit 357ca89, added 46 groups of spare cells to 1.2. Release 1.4 added allocation disable, bit 14 of ``CONTROL``, by a change of metal and vias on 1.3's spare cells (runs/18_metal_eco.rst). Release 1.5, of commit 9f70717, mended five faults of 1.4's RTL (the write order, the register port's resets and flushed IDs) and was laid out anew (runs/20_mends_1_5.rst).

The power, drop and timing figures below were measured on the 1.6 layout in the whole sign-off run of commit 8b7bd53, or by the script named with them. That run rebuilt the layout from a clean checkout, and its final DEF is byte for byte that of build/coriander_fair (runs/def_checksums.txt), on which the other figures were taken by the make target named with them. The generated tables of clock latency, port slack and scan chains need a passing sign-off run of the layout, and each caption names its release. The scripts are run again on each new layout (``make pins``, ``make utilization``, ``make clock-report``, ``make views``, ``make check-views``, ``make fix-checks``, ``make fix-leakage-report``, ``make fix-spare-table`` and ``make integration-tables``).

Outline
-------

The block is placed unrotated (R0). Its outline is the die of the layout, and the core is inset from it by 2.16 um (eight rows) on all four sides. That margin holds the signal pins and no cells. The 28 macros stand in two rows inside the core, with the logic that all lanes share in the centre between the two bank groups (doc/floorplan.rst).

.. list-table:: Areas of release 1.6, from flow/utilization.py on its final DEF (``make utilization``, build/coriander_fair/reports/utilization.txt)
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - value
   * - die (block outline)
     - 405.270 by 84.510 um, 34,249.37 um2, origin at its lower left corner
   * - core
     - 400.950 by 80.190 um at (2.160, 2.160), 32,152.18 um2
   * - standard cells
     - 93,975 instances, 14,629.75 um2, the 484 spare cells included
   * - taps
     - 6,414 instances, 187.03 um2
   * - macros
     - 28 instances, 7,677.82 um2
   * - fillers and decaps
     - 73,579 instances, 8,071.01 um2, not counted
   * - utilization
     - 69.96% (46.08% cells and taps, 23.88% macros)

Utilization is counted as standard cells, taps and macros over the core, as the floorplan counts it against the specification's 63%. That target holds for the synthesized netlist, and the clock trees, port buffers, repairs and spares add cells after it. Sign-off's placement check counts utilization in the same way, and in the whole run of commit 8b7bd53 it reported 93,975 placed cells and the same 69.96%.

Abstract and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The hand-off abstract is build/coriander_fair/views/coriander.lef, which ``make views`` writes from the final database with flow/scripts/abstract.tcl. It gives the outline as a block of 405.27 by 84.51 um with its origin at the lower left corner, the 724 signal pins on M4 and M5, and the M9 straps of VDD and VSS as the supply pins.

.. list-table:: Layers of the abstract build/coriander_fair/views/coriander.lef of release 1.6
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
     - the whole outline except a cut-out at each pin (285 rectangles)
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

Each signal pin is a 0.024 by 0.084 um rectangle that ends at the outline. Its cut-out is as deep as the pin and wider than it by the layer's minimum spacing (0.024 um) on either side, so the core reaches the pin from outside the outline on the layer of the pin. The abstract carries no implant layer.

Inside the block, signals are routed on M2 to M7 and the supply uses M1, M2 and M5 to M9. Global routing keeps 10% of the capacity of M2 to M7 in reserve, for metal ECOs inside the block (runs/08_routing_margin.rst), and sign-off's routing check found no net above M7 in the whole run of commit 8b7bd53. The core places no cell inside the outline. The abstract leaves M8 open between the block's straps and M9 open between its supply pins. A route of the core over the block on these two layers is therefore legal by the abstract, but none has been tried and its coupling into the block has not been analysed. The block needs no keep-out outside its outline, and the bump landings (16 um) on the M9 straps are its only connection from above (Supply).

The pins face their neighbours only in R0. Rename and the predictions are on the north edge over the centre, the load/store unit on the south edge over the centre, ``clk`` and ``rst_n`` together at the middle of the south edge under the root of the core clock tree, and the reorder buffer on the west edge. The register port, the TAP, the scan ports and ``test_mode`` are on the east edge. Other orientations have not been checked.

Pins
----

The tables are generated from the final DEF of release 1.6 by flow/pin_table.py (``make pins``). Each row is one port, a bus taking one row. Positions are the pin centres in um from the die origin, along the edge. The pin placer orders the pins of all ports within each region. The buses of one edge therefore interleave, and a row gives the span of a bus rather than a contiguous group. Every signal pin but the scan ports stands on the edge, layer and position that it has in release 1.5 (flow/pins.tcl, checked by ``make check-pins``), so a floorplan of the core that takes the 1.5 abstract needs no change of pins. Each scan port stays on the east edge and layer, at the end of its chain, and may move along the edge with every new layout.

.. include:: pins.rst

Supply
------

The block's supply pins are its M9 straps (the table above), 1.6 um wide and a VDD and VSS pair every 5.4 um, across the full height of the core. The core's supply is expected to reach them from bumps at a 50 um pitch that alternate VDD and VSS along both axes. flow/scripts/bumps.tcl (``make bumps``) centres that array on the die and writes the feed points into signoff/bumps.toml, 8 columns by 2 rows from (27.635, 17.255) um with 72 feed points for each supply. The die and the power grid of release 1.6 are those for which the file was written, with the same 149 M9 straps, and its sign-off configuration (signoff/coriander_fair.toml) takes the same signoff/bumps.toml.

.. list-table:: Bump centres in block coordinates, from flow/scripts/bumps.tcl (signoff/bumps.toml)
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

Sign-off's power check takes its activity from the testbench's workload run (4,618 ns in functional mode) and its cells at the typical corner. The activity comes from a simulation without cell delays, so glitch power is not included. The configuration holds the total to at most 97.65 mW, release 1.1's sign-off power, and release 1.6 stays 1.77 mW under it.

.. list-table:: Power at the workload of release 1.6, from sign-off's power check in the whole run of commit 8b7bd53
   :header-rows: 1
   :widths: 60 40

   * - part
     - power (mW)
   * - macros
     - 53.72
   * - combinational logic
     - 21.35
   * - registers
     - 14.89
   * - clock network
     - 5.91
   * - total
     - 95.88

Sign-off's static analysis feeds each rail at the feed points of the bumps as ideal sources, and loads it with the workload's power at the typical corner. Static drop is linear in the load current, and the drop at 1.25 times that power is 1.25 times the measured drop. The specification allows 3% of the 0.70 V supply on each rail at 1.25 times the workload's power, for the block and the rest of the core's supply path together, since their drops add. Sign-off's ir check holds each rail to the same limit, taken as 2.4% at the workload's power. The block's share and what it leaves are derived in the table from sign-off's figures.

.. list-table:: Static drop of release 1.6, from sign-off's ir and power checks in the whole run of commit 8b7bd53 (95.88 mW at the workload, 53.72 mW of it in the macros)
   :header-rows: 1
   :widths: 12 30 20 18 20

   * - rail
     - worst drop at the workload's power
     - at 1.25 times the power
     - limit at 1.25 times
     - left for the core's supply path
   * - VDD
     - 10.1 mV (1.44%) at (35.262, 65.664)
     - 12.6 mV (1.80%)
     - 21.0 mV (3%)
     - 8.4 mV (1.20%)
   * - VSS
     - 10.4 mV (1.49%) at (22.842, 3.780)
     - 13.0 mV (1.86%)
     - 21.0 mV (3%)
     - 8.0 mV (1.14%)

Both worst points lie at the west end of the block. The worst VDD point is inside a value macro of bank 0 in the north row (``g_bank[0].bank.g_component[2].value_ram.macro``), and the worst VSS point is at a leaf buffer of the ``clk`` tree near the south edge (``clkbuf_leaf_26_clk``). The power and the drop rest on the specification's macro power and the macros' typical-only views, and are estimates.

The die's leakage budget is set at the hot corner. The block's standard cells leak as below, from the leakage column of the timer's power report on the final layout and its extracted wires, with the timer's default activity (``make fix-leakage-report``, build/coriander_fair/reports/leakage.txt). The report sets the final layout against the flow's layout before the swap (build/coriander_fair/flow) and bounds it to half of that. The macros' leakage is part of the specification's macro power (2.0 mW for each 128 x 64 and 1.2 mW for each 64 x 64 macro) and is not in these figures. Each timing model of the hand-off views carries the standard cells' leakage at its corner as ``cell_leakage_power``.

.. list-table:: Standard-cell leakage of release 1.6 and of its layout before the swap (``make fix-leakage-report``)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - before the swap
     - release 1.6
   * - SS (0.63 V, 100 C)
     - 1.7265 mW (SLVT 0.6913, LVT 1.0347, RVT 0.0006)
     - 0.5064 mW (SLVT 0.1812, LVT 0.1881, RVT 0.1371), 29.3%
   * - TT
     - 0.2179 mW
     - 0.0583 mW, 26.7%

The SS figure is 30.6% of release 1.1's recorded 1.6534 mW. The swap left 2,800 of the 93,975 standard cells at SLVT, 14,147 at LVT and 77,028 at RVT. The 484 spare cells are counted and leak 5.6 uW at SS (build/coriander_fair/reports/leakage_slow.tsv).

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

The clock tree stage built the ``clk`` tree from 1,208 buffers in seven levels, the ``reg_clk`` tree from 8 buffers in two levels and the ``tck`` tree from 17 buffers in three levels (build/coriander_fair/flow/logs/5_cts.log). The swap and the spare stage added no clock buffer and no sink. Sign-off bounds the spread of the ``clk`` port registers around the mean latency to 5% of the period (45.45 ps), and its timing in the whole run of commit 8b7bd53 gives a skew of 28.7 ps over the ``clk`` registers at SS. The neighbours' registers should be clocked at the block's mean latency of their clock, because the port budgets below count from it. The Liberty views give the block's clock tree delay as clock tree path arcs of each clock port.

Port budgets
------------

A budget is the share of the clock period that the specification gives the neighbour, counted from the mean clock arrival at the block's registers. At an input, the neighbour's data must arrive at the pin no later than the budget after the clock edge, and may change from the edge on. At an output, the neighbour may take up to the budget from the pin to its capturing register, setup included, and may need no hold time beyond its clock edge. The inputs were timed driven by a ``BUFx2_ASAP7_75t_R`` and the outputs into 10 fF. A neighbour that drives a port more weakly or loads it more heavily must be timed again with the block's views.

.. list-table:: Port budgets of the specification (signoff/coriander.limits.toml, signoff/coriander_fair.toml)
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

The budgets are met in every mode at all three corners in sign-off's timing of the 1.6 layout. In the whole run of commit 8b7bd53 the block's worst setup slack at SS is +14.5 ps, on the reorder buffer input ``rob_id_1[6]``, and its worst hold slack at FF +9.9 ps, on a path into the scan input of ``write_sched.value_data[5][25]``. Shift setup has +0.76 ns, at ``tdo``. The tables give the least slack of a path from or to a port of each interface, from a passing sign-off run on the same DEF, which the caption names. The timing tables keep only the worst path into each endpoint, so a port path that ends where a worse internal path ends is not counted. In shift, ``tdo`` is timed against its budget of 4 ns although it changes on the falling edge of ``tck``, as IEEE 1149.1 requires.

.. include:: generated/port_slack.rst

The reorder buffer and load/store budgets cannot be relaxed. The load/store inputs are timed with a minimum input delay of zero, and flat timing at the level above can read hold inside the block a few picoseconds worse than the block alone. The core should therefore keep the minimum input delay of ``lsu_*`` at or above zero and check those paths flat. Paths that start or end at a macro rest on the macros' timing (Estimates).

Resets
------

``rst_n`` resets the core clock domain and, through a separate synchronizer on ``tck``, the TAP. ``reg_rst_n`` resets the register port on ``reg_clk``. Each domain can be reset alone. The fields of ``CONTROL`` are held in the core domain, reset with ``rst_n`` only and are kept through ``reg_rst_n``. A reset asserts at once, because the synchronizers are cleared asynchronously, and is released on the second edge of the domain's clock after the pin rises. A clock that does not run holds its domain in reset.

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

The core side's request synchronizer, acknowledge and read data are not reset by ``rst_n``. An access that the core side performed before the reset is therefore acknowledged with its read data standing still until ``reg_req`` falls, and is not performed again. The reset undoes the effect of such a write, and a write held until the core leaves reset lands in the reset values.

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

The requester lowers ``reg_req`` while ``reg_rst_n`` is asserted. An abandoned write is performed at most once, before the first access after the release is acknowledged, and a read shows whether it was. While the register port's reset synchronizer holds it in reset, from the fall of ``reg_rst_n`` until the second ``reg_clk`` edge after its release, the port's request into the core is held at 0. A part whose ``reg_clk`` is stopped after ``reg_rst_n`` has been asserted therefore accesses no register, whatever the port's flops held at power-up. A TAP reset (five ``tck`` edges with ``tms`` high) changes no output, since ``tdo`` is 0 outside Shift-DR and Shift-IR. An answer or squash that the core domain registered before ``rst_n`` fell completes its cycle.

``scan_out`` follows the last flop of its chain in all modes. At the end of several chains that flop is a datapath register without reset, so ``scan_out`` can be unknown after reset in a four-state simulation. It carries no function outside test and must feed nothing but the scan channels.

The four-state reset check (checks/reset_x.py, ``make check-reset-x-netlist``) follows ``ren_ready``, ``prd_valid``, ``prd_tracked``, ``prd_use``, ``lsu_squash``, ``reg_ack`` and ``tdo`` for 400 cycles after the release of ``rst_n``, from unknown registers and from three random start states, with a lookup and a register read. In ``make fix-checks`` it passed on the 1.6 netlist and on the patched RTL. The 11 bits were known in all 400 cycles of every run, every random start gave the same trace, and both requests were answered. The data outputs are reset to 0 in the RTL, but their values in reset are not checked on the netlist. The testbench's ``reset`` and ``registers`` runs (Coriander-VP verification) apply each reset alone in mid-traffic, and hold the cases of the register port's reset above. In the whole run of commit 8b7bd53 all twelve testbench runs, ``reset`` and ``registers`` among them, passed in sign-off's gate-level simulation of the synthesized and the final netlist, each from four start states of the registers.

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

All flops except the six reset synchronizer stages and the 44 spare flops are scan flops. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and both ends are on the east edge. Chain 13 carries the registers of ``tck`` and ``reg_clk`` at its head: the falling-edge ``tdo`` flop first, then the other flops of ``tck``, then those of ``reg_clk``, and then flops of ``clk``. Each of its two changes of clock has a lockup latch (``DLLx1``) on the launching clock. All other chains hold flops of ``clk`` only.

A scan flop passes its data on inverted, because ``SDFH`` has only ``QN``, so a chain of odd length inverts.

.. include:: generated/scan_chains.rst

The scan stage puts the ``tck`` and ``reg_clk`` registers at the head of the chain whose band holds the middle of those registers, so the number of that chain moves with placement. Chain lengths, ends and polarity can change in the same way. Test patterns must therefore be generated from the chain order file of the layout that is taped out.

In ``make fix-checks`` the scan structure check (checks/scan_structure.py, ``make check-scan-structure``) traced the chains through the 1.6 netlist and passed with 17,084 flops on 24 chains of 711 to 712 flops, a spread of 0.14%, a lockup latch at both crossings, every synchronizer's first stage feeding only its own second stage, and the 44 spare flops off every chain. The shift simulation (checks/scan_shift.py, ``make check-scan-shift``) on the same netlist found chains 20 to 23, the chains of 711 flops, inverted and read back all 17,084 flops in 744 shift cycles.

The chain order file (build/coriander_fair/scan_chains.txt) lists each chain from the flop fed by ``scan_in`` to the flop that drives ``scan_out``, one line per flop with its chain, position, instance and clock, and the lockup latches as comment lines. It is written with the final netlist and matches it only.

Shift and capture
~~~~~~~~~~~~~~~~~

A test pattern is applied as follows.

#. ``test_mode`` is raised and held for the whole test, and the resets are applied as described under Resets.
#. ``scan_en`` is raised, and ``clk``, ``reg_clk`` and ``tck`` are driven together at 10 ns. Each ``scan_in[k]`` must be stable within 2 ns of the rising edge, and each ``scan_out[k]`` is valid from 2 ns before the next rising edge until that edge. The input of chain 13, which begins with the ``tdo`` flop, is taken by that flop in the middle of the cycle, the other inputs at the rising edge. The longest chain (Scan chains) sets the number of shift cycles.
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

After the run, the tables are cleared in 128 cycles before ``ren_ready`` rises, and ``rst_n`` aborts a run. The BIST check (checks/mbist_tap.py, ``make check-mbist``) drives this sequence at the 20 ns ``tck`` on the final netlist. In ``make fix-checks`` it read the IDCODE on the 1.6 netlist, saw done 1,406 core cycles after the Update-DR of the start bit and found all 28 macros passing, against the specification's 2,000 cycles. The figure includes the crossings and up to one poll. The testbench's ``mbist`` run gave 1,398 cycles on the 1.6 RTL in the whole run of commit 8b7bd53.

Spare cells
-----------

The layout holds 44 groups of spare cells for later fixes by a change of metal and vias alone. Each group has one LVT cell of each function that a typical fix needs, at the drive that the block's logic uses most: ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``AO22x1``, ``OA22x2`` (with the inverter, a two-input mux, which the kit lacks) and the scan flop ``SDFHx1``, and one ``TIELOx1``, 484 cells in all. Every input of a spare, the flop's ``CLK``, ``SE``, ``SI`` and ``D`` included, is on the group's tie net, and every output is open. The spares are dont-touch in the database and ``FIXED`` in the DEF, and the spare flops are on no scan chain. A cell is named ``spare_xXXX_yYYY_FUNCTION`` after its group's grid point in whole micrometres, its tie net ``spare_xXXX_yYYY_tielo``. doc/spares.rst lists the groups and their places (``make fix-spare-table``), and runs/spare_map_1_6.png shows them (``make fix-spare-map``). No spare is in use.

The spare stage placed 38 groups on a grid of 30.84 by 26.73 um and 6 more to cover the logic cells that the grid left too far (build/coriander_fair/logs/5_6_spare.log). 21 groups stand in the centre, 10 in the channels of bank 0's macro group, 10 in those of bank 1 and the blacklist, 1 in the west strip and 2 in the east strip, outside the macros' halos and the bands along their pin edges, and each spare's pins keep a stretch clear of the M5 straps. Every one of the 93,491 logic cells lies within 35 um (Manhattan) of a full group, 31.62 um at most (``track_buffer.gen_entry[16].snap[118]``), and the cells of a group lie within 4.05 um of its centre (``make fix-checks``, build/coriander_fair/reports/spare_cells.txt). At SS a detour of 35 um out and back on M2 to M5 adds about 37 ps through an x2 spare and 54 ps through an x1 spare (doc/layout.rst, Spare cells and clock repair), so a fix on a path within 55 ps of zero should use an x2 spare or a nearer group.

A fix connects a spare in these steps, all on metal and vias. Cut the spare's input pins off the tie net, leaving the tie cell on whatever inputs stay unused, and wire them to the nets that the fix needs. Wire the output to its loads, cutting the loads' old connections. For a spare flop, also connect ``CLK`` to the nearest ordinary leaf of the ``clk`` tree, and either keep ``SE`` and ``SI`` tied (the flop then stays off the chains and untested) or splice it into a chain, in which case the chain order file, the test patterns and the scan checks must be updated. The dont-touch of the spares and their tie nets forbids a connection in the database, so the edit must lift it and set it again afterwards. How much of the routing reserve (Abstract and keep-outs) the 1.6 layout uses at the macros' pin edges and in the centre has not been measured, so a fix there must be routed before it is relied on.

Hand-off files
--------------

``make fix-build`` builds the layout into build/coriander_fair through the three stages of flow/fix.mk, with the final stage and the GDS merge, and ``make views`` writes the views into build/coriander_fair/views from its final database.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - file
     - content
     - make target
   * - 6_final.gds
     - the layout, with the macros as empty black boxes
     - ``fix-build``
   * - views/coriander.lef
     - the abstract (Abstract and keep-outs)
     - ``views``
   * - views/coriander_slow.lib, views/coriander_typical.lib, views/coriander_fast.lib
     - timing views of the block at SS, TT and FF, written from views/coriander_model.sdc
     - ``views``
   * - 6_final.v
     - the netlist, with the scan chains and the spares and without taps, fillers and decaps
     - ``fix-build``
   * - 6_final.spef
     - extracted parasitics of the netlist
     - ``fix-build``
   * - views/coriander_func.sdc, _shift.sdc, _capture.sdc, _mbist.sdc
     - the constraints of each mode as the timer holds them after the tree, with the port budgets referred to the registers' clock pins
     - ``views``
   * - scan_chains.txt
     - the chain order
     - ``fix-build``
   * - spare_sites.txt
     - the spare groups and the place of each spare cell
     - ``fix-build``

The views are built from the 1.6 layout with the Liberty of all three flavours. ``make check-views`` holds the abstract and the timing models to the layout that they stand for (doc/checks.rst). In the whole run of commit 8b7bd53 the abstract check passed on all 726 pins, 4,497,209 routed shapes on M1 to M8 and 173,996 components, and the timing models passed against flat timing at SS, FF and TT with a largest difference of 2.40 ps, each carrying the standard-cell leakage of its corner (0.0356 mW at FF, and at SS and TT the figures of the leakage table).

The mode constraints name pins inside the block and serve flat timing with the netlist and its parasitics. They are in ps and fF, the units of the kit's Liberty. The timing views are written one corner to a session, from the functional constraints without their driving cells, and serve timing of the block as one cell. The GDS holds no layout of the macros, which must be merged from the memories' source for the chip.

The timing models keep the constraints' 5% derates in their setup and hold figures but not in their delay arcs. The level above must therefore apply its own derate to the models' delay arcs and none to their setup and hold arcs, so that each figure is derated once (runs/09_views.rst, doc/checks.rst). The models' setup figures of ``rst_n`` and ``reg_rst_n`` are not held to flat timing, because the one-period bound on the reset paths is an exception that no timing model carries. Those paths are timed with the mode constraints, the netlist and its parasitics.

Estimates
~~~~~~~~~

The macros have one timing view, a typical one, which is used at all corners with a 10% derate on either side. The following figures rest on it and are estimates:

* the setup and hold slack of the paths that start or end at a macro, at all corners, and the minimum period of the macros' clock pins,
* the power (95.88 mW) and the static drop, which also take the specification's macro power,
* the arcs of the timing views wherever a macro lies on them.

The port budgets, the clock latencies and the scan and reset figures do not rest on the macros' timing. The macros enter them only through the capacitance of their pins.

Not checked
~~~~~~~~~~~

The block has not yet been placed in a core, and the abstract, the timing views and the bump plan have not been used at a higher level. Orientations other than R0 have not been checked. The models' combinational arcs, minimum period, pulse widths, pin capacitances and transition limits are not compared with the layout.

In the whole sign-off run of commit 8b7bd53, sign-off's DRC, on the GDS merged with the layouts of all three flavours, ran 258 rules on 74 of the die's 369 windows, which the run draws from its seed. It found no marker beyond the 112,954 in 16 rules that stock blocks break too, which it leaves out, and the other 295 windows were not checked. Its LVS traced the metal to the cells' pins without extracting devices, because the kit has no LVS deck. Both took the macros as black boxes with their LEF pins.
