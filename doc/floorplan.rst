Coriander-VP floorplan
======================

Coriander-VP is a 5:1 strip with its long edges against rename (north) and the load/store unit (south). The two bank groups of table macros stand towards the west and east ends, the blacklist macros at the east end, and the logic that every lane shares fills the centre between them. The outline was fixed at RTL freeze, from the frozen netlist at 63% utilization counted as standard cells, taps and macros over the core. The scripts are flow/scripts/floorplan.tcl, pdn.tcl and place.tcl, with their settings in the floorplan and power grid blocks of flow/config.mk.

Area
----

The outline that integration receives does not follow each synthesis. It was derived once, from the netlist frozen with the RTL, and stands in the floorplan settings as ``DIE_AREA`` and ``CORE_AREA``. Each plain flop is counted at the area of the scan flop that replaces it, and the macros at their LEF outlines. The bottom-up count below is the planning estimate scaled to the 48-entry tracking buffer, and the synthesized column is the frozen netlist.

.. list-table::
   :header-rows: 1

   * - part
     - bottom-up count
     - synthesized, scan flops counted
   * - tracking buffer
     - 8,850 um2, 57,000 cells
     - 6,098 um2, 28,880 cells
   * - other logic
     - at least 5,200 um2
     - 6,279 um2, 40,483 cells
   * - standard cells
     - at least 14,050 um2
     - 12,377 um2, 69,363 cells, 16,993 flops
   * - macros
     - 7,678 um2
     - 7,678 um2, 28 macros
   * - taps and end caps
     -
     - 187 um2, 6,414 cells

The macros are 24 ``fakeregfile_128x64`` of 8.36 by 33.6 um and four ``fakeregfile_64x64`` of 8.36 by 28 um. The end caps are tap cells as well, and their number follows the row cuts at the macros.

The derivation below fixed the outline. On every run the floorplan script now reports the netlist's utilization of that fixed core against the 63% target, and the floorplan target check (checks/floorplan_targets.py) holds the die, the core and the settings to the outline to 1 nm, the die area to the specification's 34,250 um2, and the utilization at the floorplan to 63% within 1.5 points. The tolerance allows for a later netlist of a few hundred cells more or less. The netlist with the kept reset bypass cells gives 63.2% (12,450 um2 of cells).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core area
     - 32,129 um2
     - (12,377 + 187 + 7,678) um2 / 0.63
   * - core
     - 400.95 by 80.19 um
     - 297 rows of 0.27 um, 7,425 sites of 0.054 um, width 5 times height
   * - die
     - 405.27 by 84.51 um
     - core and a 2.16 um margin (8 rows) for pin access
   * - utilization
     - 63.0%
     - after taps, before placement

Height is what limits the strip. Two rows of 33.6 um macros take 67.2 um of the 80.19 um and leave a channel of 13 um between them.

Macro placement
---------------

Every macro has all its signal pins on its left edge on M4. The macros are therefore set out in column pairs, the left one mirrored (``MY``) so that the two pin edges face each other across a pin channel, and the backs of neighbouring pairs stand together. North macros keep their pins low, and south macros are flipped (``MX`` and ``R180``), so that all pins sit towards the channel between the rows. Each pair holds the value and tag macro of one component, which are read at the same index, with the value macro on the side nearer the centre. The north row holds components 1 to 3 and the south row components 4 to 6, component 1 and 4 nearest the centre. The blacklist pairs are the two ways of one copy, copy 0 (read by bank 0) in the north row and copy 1 in the south row.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - x in the core (um)
     - contents
   * - west strip
     - 2.16 to 12.96
     - ``rob_*`` pins and their registers
   * - bank 0 group
     - 12.96 to 92.71
     - macros 0 to 5 and 12 to 17, bank 0 compare and select
   * - centre
     - 92.71 to 285.97
     - request queue, hashes, predict, tracking buffer, verification, trainer, write scheduler
   * - bank 1 group
     - 285.97 to 365.73
     - macros 6 to 11 and 18 to 23, bank 1 compare and select
   * - blacklist group
     - 365.73 to 392.31
     - macros 24 to 27 and the blacklist compare
   * - east strip
     - 392.31 to 403.11
     - register port, TAP and memory BIST, east pins

A pair is 26.58 um wide: two macros, a 9.72 um (180 site) pin channel and 0.144 um of slack. The channel takes the 422 pins of its two macros, and its rows keep 1 um halos from the macros. The routes from these pins also climb to M5 and M7 over the macros, so the channel needs no width for tracks alone, and a 12.96 um channel only took 17 um from the centre.

The signal pins are 0.024 um deep, and the macro's M4 supply bars start 0.048 um behind the pin edge. Where an M3 or M5 track crosses a pin, the router drops its via there and the via reaches the supply bars. Each macro is therefore shifted by up to 0.144 um, the common pitch of the M3 and M5 tracks, until no track of either layer passes within 4 nm of its pins. The router then comes to every pin from a track just outside it.

The bank's read data meet the tag compare and provider select in the channel between the rows, and the selected value, stride and snapshot cross to the centre.

A partial placement blockage over each end of the strip (west strip and bank 0 group, and everything east of the centre) caps the cell density there at 30% during global placement. A cell of the centre that spills into a group talks to the centre across the macro columns, and so does a cell of the bank that drifts into the centre, and over the macros M6 is the only horizontal signal layer. Every such net crosses the group's last macro column, which is therefore the first place to overflow. The caps are removed before legalization.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - north, over the centre
     - ``ren_*``, ``prd_*``
     - 407
     - M5
   * - south, over the centre
     - ``lsu_*``
     - 160
     - M5
   * - south, middle
     - ``clk``, ``rst_n``
     - 2
     - M5
   * - west
     - ``rob_*``
     - 28
     - M4
   * - east
     - ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``), ``tck``, ``tms``, ``tdi``, ``tdo``, ``scan_*``, ``test_mode``
     - 127
     - M4

The pin placer orders the pins within each region. ``clk`` and ``rst_n`` are fixed at the middle of the south edge, below the root of the core clock tree and the core reset synchronizer.

Rows and taps
-------------

Taps stand every 50 um along each row, offset by 25 um from row to row, so that no cell is further than 12.5 um from a tap along either of its wells, against the kit's 30 um. End caps are tap cells too, which taps every short row in the pin channels.

Power grid
----------

The grid is a mesh from the M1 and M2 rails to M9. M8 and M9 carry no signals, so they are dense, and the signal layers M5 to M7 give up about a tenth of their tracks each.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - metal share
   * - M1, M2
     - rails
     - 0.018
     - 0.54 (every row edge)
     -
   * - M5
     - vertical
     - 0.12
     - 2.7, and 1.08 over the macros
     - 9%, 22% over the macros
   * - M6
     - horizontal
     - 0.160
     - 5.4
     - 6%
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 10%
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 59%
   * - M9
     - vertical
     - 1.6
     - 5.4
     - 59%

The macros' supply pins are M4 bars across their whole width, and the closer M5 straps over them join every bar. These straps keep 1 um from both long edges of each macro, clear of the pins. Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of 0.114 um, because the default arrays break the kit's cut spacing. The M9 straps are the supply pins of the block.

The bumps stand at a 50 um pitch, VDD and VSS alternating along both axes, centred on the die with as many as have their 16 um landings on it. That gives 8 columns by 2 rows (x from 27.6 to 377.6 um, y at 17.3 and 67.3 um), eight bumps of each supply. Each bump feeds every M9 strap of its net under its landing, at its centre and 6.4 um either side, because M9 is too resistive to take a bump's current from one point. flow/scripts/bumps.tcl writes these points as sign-off's ``power.sources`` (build/coriander/bumps.toml) and as the sources of the flow's own grid analysis.

IR drop budget
--------------

The limit is 3% of the supply at 1.25 times the power of the full-rate workload. Static drop is linear in the load current, so this is 2.4% at the workload's own power, 16.8 mV of the 0.70 V typical supply on each rail. The macros draw the specification's 2.0 mW for each 128x64 and 1.2 mW for each 64x64, 52.8 mW in all. Sign-off adds these to a power view of the macros whose own power groups are empty (a run-time copy of the kit's view with the timing unchanged), since the kit's view charges about 5.9 mW a macro for its clock pins alone.

flow/scripts/ir.tcl analyses the placed block with these sources, the specification's macro power and an activity of 0.2 on every net. On the current placement it reads 111 mW and a worst drop of 8.7 mV (1.25%) on VDD and 10.0 mV (1.43%) on VSS. This is an estimate: it has no clock tree, no workload activity and a typical-only macro model, and the sign-off analysis replaces it. Most of the drop is in M6. The M6 straps were narrowed from 0.288 um to 0.160 um to give signals room over the macros, which raised the placed drop from 1.06% and 1.33%, and doubling their pitch as well gave 2.03%, too near the limit (runs/08_routing_margin.rst). Halving the M7 pitch is the first step if the workload's power needs more margin.

Placement
---------

The floorplan script also replaces every flop with the scan flop of the same edge and drive (``SDFH`` or ``SDFL``), except the asynchronously cleared reset synchronizer stages. SE goes to ``scan_en`` and SI to a tie cell shared by 32 flops in name order, until the chains are stitched. The tie nets are marked dont_touch so that repair does not give every SI a tie cell of its own.

Registers wired to a port through buffers or inverters alone are moved onto their port and held there through global placement, so that they end within about 10 um of it. Registers behind a decoder, such as the one-hot ID selects of ``lsu_id`` and ``rob_id``, are left to timing, which places them near the tracking buffer. Global placement is timing and routability driven at a target density of 0.62, and is followed by electrical repair, legalization and a placed timing report at the slow corner.
