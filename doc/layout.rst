Coriander-VP scan, clock tree and routing
=========================================

The placed block is taken to a routed GDS in six stages. Each stage is one script in flow/scripts that reads the database of the stage before it and writes its own, and the Makefile runs it when its inputs change. Their settings are in the blocks "scan and port buffers", "clock tree", "routing", "routed repair" and "finish" of flow/config.mk. The tools that run each stage are listed in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - input
     - output
   * - ``scan``
     - scan.tcl
     - 4_place.odb
     - 4_scan.odb, 4_scan.def, 4_scan.v, scan_chains.txt
   * - ``cts``
     - cts.tcl
     - 4_scan.odb
     - 5_cts.odb, scan_chains.txt
   * - ``groute``
     - groute.tcl
     - 5_cts.odb
     - 5_1_groute.odb
   * - ``route``
     - route.tcl
     - 5_1_groute.odb
     - 5_2_route.odb, 5_2_route.spef
   * - ``eco``
     - eco.tcl
     - 5_2_route.odb
     - 5_3_eco.odb, 5_3_eco.spef
   * - ``final``
     - final.tcl
     - 5_3_eco.odb
     - 6_final.odb, 6_final.def, 6_final.v, 6_final.spef, scan_chains.txt

``gds``, ``views`` and ``layout-picture`` build the hand-off files from the final stage, the abstract among them (views/coriander.lef, flow/scripts/abstract.tcl). All files are in build/coriander.

Every stage from the clock tree on times the slow (SS) and fast (FF) corners in one session, with the macros' single view in both. Setup is repaired at both corners and hold with a margin, which is 10 ps at the clock tree and global route and 3 ps on the routed block. The margin before routing covers the few picoseconds by which routing and extraction move hold, and the routed margin only keeps ends off zero.

Port buffers
------------

Every input and output port that switches drives or is driven by a buffer (``BUFx2``) of its own, placed at its pin, so that the neighbours see one known load and drive. The scan stage inserts them before stitching. Clock inputs are left to the clock tree, and the scan outputs, which are still tied low at that point, get theirs from the stitching. The scan ports' buffers are marked dont_touch, because repair otherwise takes one out where it costs time. The final stage stops if any port meets logic without a buffer or inverter.

Scan chains
-----------

Every flop except the six reset synchronizer stages is a scan flop, 16,993 in all. They form 24 chains of 708 or 709 flops (16,993 = 24 x 708 + 1), a spread of 0.14%.

Chain k takes a horizontal band of the core clock's flops, the bands being counted by height from the south edge with equal numbers of flops. The chain runs west along the lower half of its band and back east along the upper half, so that both ends stand at the east edge. ``scan_in[k]`` and ``scan_out[k]`` are moved along the east edge (M4) to the free pin slots nearest the two ends, and each has a buffer at the pin.

The 75 flops of ``reg_clk`` and the 104 of ``tck`` sit at the east end and head one chain together. The falling-edge ``tdo`` flop comes first, then the rest of ``tck``, then ``reg_clk`` and then the band of core clock flops. The design therefore changes clock only twice along its chains. A lockup latch (``DLLx1``, transparent while its clock is low) stands at each change, clocked by the launching clock and placed beside the flop it feeds.

The first stage of each of the 32 synchronizer bits is followed in its chain by its own second stage, so that it feeds that flop alone and no chain ends on one.

``SDFH`` has only an inverted output, and SI takes it directly. Each flop therefore inverts the shifted data once, and the lockup latches do not invert.

After the clock tree is built, the core clock part of each chain is regrouped so that the flops of one leaf of the tree follow each other, leaf after leaf in their first order along the chain. A shift path within a leaf shares its whole clock path and needs no hold buffer, while one between leaves does at the fast corner. The regrouping cut the changes of leaf from 11,218 to 3,480, and the hold buffers from 8.3% of the cell area to about 4% (runs/03_scan_and_clock_tree.rst).

``scan_en`` reaches every SE pin through the buffer tree that placement built, and the scan stage checks that each SE pin traces back to the port through buffers and an even number of inverters.

The chain order file (scan_chains.txt) is traced from the netlist by the scan, clock tree and final stages, and always matches the newest netlist.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - chain
     - 0 to 23, the index of ``scan_in`` and ``scan_out``
   * - position
     - 0 for the flop fed by ``scan_in``, up to the flop that drives ``scan_out``
   * - instance
     - the netlist's instance name, without escapes
   * - clock
     - the clock port that the flop's clock traces back to (``clk``, ``reg_clk`` or ``tck``)

Lockup latches are listed as comment lines, ``# lockup CHAIN POSITION INSTANCE CLOCK``, ahead of the flop at POSITION that they feed.

Clock tree
----------

Each clock gets a tree of its own. The core tree is built from ``BUFx12f`` with a ``BUFx24`` root, and its estimates take M5's wire values, since its trunks are routed on M5 and above where the platform assumes a wire of nearly three times the resistance. The skew limit is 30 ps, against sign-off's bound of 5% of the period (45 ps) for registers on port paths, and the slew limit at the registers is 60 ps.

The 56 clock pins of the 28 macros are sinks of the core tree and are balanced with the registers, so they need no tree of their own. The clock tree stage reports their arrivals against the registers' at both corners.

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - sinks
     - latency at SS (ps)
   * - ``clk``
     - 997, 8 levels
     - 16,816 registers and 56 macro pins
     - registers 262 to 287 (mean 273), macros 265 to 283
   * - ``reg_clk``
     - 8
     - 78
     - 69 to 72
   * - ``tck``
     - 9
     - 107
     - 110 to 121

These are the clock tree stage's figures for the layout of commit 2ced6ef, on the estimated wires of that stage. At FF the core clock reaches the registers between 152 and 182 ps, and the macros between 163 and 178 ps. The routed figures, measured by flow/scripts/clock_report.tcl, are in doc/integration.rst. Once the trees stand, the constraints are read again so that the port budgets count from the mean arrival of the registers.

Routing
-------

Signals are routed on M2 to M7 and the clock trunks on M5 to M7. M8 and M9 carry the supply alone. Global routing holds 10% of every signal layer in reserve, for metal ECOs and for what detailed routing cannot reach, and the placer's routability mode keeps the same reserve. In a 5:1 strip nearly every net runs east to west, so M2, M4 and M6 carry the load (M4 and M6 at about 61% of their tracks) while the vertical layers stay near a third of theirs. Over a macro M6 is the only horizontal layer, which is why the core grid's M6 straps are 0.160 um wide. The repaired block is routed again as a whole, because the incremental routes after repair left several times the first route's overflow. A few gcell edges, each by one track, still exceed the reserved capacity at bank 0's macro pin edges and in the centre, all within the real capacity (runs/08_routing_margin.rst). The global route stage stops with an error when overflow beyond the real capacity remains, so that detailed routing starts only without it. The platform's technology LEF states no antenna rules, so the antenna check only confirms that nothing needs repair. Fillers and decaps of each threshold voltage fill the rows after detailed routing, because each voltage has its own implant layer.

The routed repair (eco.tcl) reads the extracted parasitics, or sign-off's own (SS.spef and FF.spef) from a folder named by ``ECO_PARASITICS``. It repairs setup and hold at both corners, reroutes only the nets whose pins were added, moved or resized, and fills again.

Functional ECO
--------------

Release 1.1 is made on the final database of release 1.0 and leaves every release stage as it is. The ECO's files stand in build/coriander_eco. make copies rtl/ and tb/ there and applies eco/*.patch to the copies, synthesizes the patched RTL with the release synthesis script, and derives the edits with eco/cones.py from the release netlist and the patched one. Both are simulated from the same random state, registers, macros and ports paired by name, on patterns in which each tag macro holds the lookup's tag, the tag with one bit off, or random bits, and the other sources are drawn at three densities. The edits gate each tag macro's valid bit with the bank's copy of its disable bit, drive the release netlist's allocation target nets from the patched target logic, bring in the fan-in cones of the registers that still differ, cut where a patched net has the value of a release net, and sweep the release cells that feed nothing after. The patched release netlist must then agree with the patched one at every register, clock gate, macro input and output on six further seeds.

eco/eco.tcl applies the edits to the release database. Every release cell is locked. A new cell starts at the mean of the pins it connects to (a new endpoint driver where the old one stood), and the router's incremental timing-driven placement and the detailed placer place it among the locked cells. Each new register takes the nearest last-level clock leaf of its neighbour's branch and joins the scan chain of its nearest release register on that branch. Two repair rounds follow, first on estimates and then on the extracted wires of the first route. In each, the new cells are sized and buffered first, then the release cells may change only within their footprint, no buffer is removed and the tree is not touched, and hold repair pads only the ends that miss the margin. The nets whose pins changed are routed again incrementally, and the block is filled. The release's final stage and GDS merge then write the ECO's final files. The frozen table of the ECO's sign-off configuration (signoff/coriander_eco_frozen.toml) is generated from the edit list by ``make eco-frozen``.

Leakage recovery (release 1.2)
------------------------------

Release 1.2 is release 1.1 with standard cells swapped to the twin one step higher in threshold voltage: SLVT to LVT and LVT to RVT. In the kit each twin has the same size, site and pins, and its LEF differs only in the Vt implant layers of its obstructions, so a swap changes the cell's master and nothing else: no cell is added, removed or moved, no net changes, and no wire, via or fill shape on M1 to M9. The stage is eco/vt_swap.tcl, on release 1.1's final database; its settings are in eco/vt_swap.mk, and its files stand in build/coriander_leakage. The release's final stage and GDS merge (which reads the layouts of all three flavours) then write 1.2's final files. The swap stage, its finish, the views and the leakage report read the libraries of all three flavours in every cell group at each corner (SS, FF, TT); releases 1.0 and 1.1 keep their own lists, so that they rebuild as they were. Sign-off reads the kit's Liberty of all three flavours in every cell group at each corner by itself, so its configuration of release 1.2 (signoff/coriander_leakage.toml) names none.

Candidates. Every standard cell with a higher-Vt twin, except:

- the clock network: every cell on the way from a clock port to the registers' and macros' clock pins (buffers, inverters, clock gates), found by tracing from the clocks' source ports through every cell that is not a register or a macro (1,158 cells);
- the cells of the synchronizers and reset synchronizers, the reset bypass cells and the lockup latches (names ``*_sync.*`` and ``scan_lockup_*``), so that their resolution time and the crossings that sign-off checks stay as they are;
- every cell that the flow keeps with dont-touch (the reset bypass cells and the scan ports' buffers).

Registers are candidates. A register's clock pin loads its clock leaf a little differently in another flavour (0.448 fF in RVT against 0.462 fF in LVT for ``SDFHx1``), which moves that leaf's arrival by a fraction of a picosecond. The tree's cells and places are kept (sign-off's frozen check, clock_tree), and the stage times the leaf as it is.

Guard band. The slack that the stage reads already holds the period, the OCV and the uncertainty, as the flow's constraints give them. What the band has to cover is the gap between the stage's timing (the flow's constraints and its own extraction, read from 1.1's final SPEF, since the wires do not change) and sign-off's. ``make leakage-guard`` measures it endpoint by endpoint (flow/slack_gap.py with flow/scripts/endpoint_slack.tcl) against a sign-off run's timing tables. On release 1.1, over the 1,335 endpoints within 150 ps of zero at sign-off, the stage's setup slack at SS lay above sign-off's by 2.75 ps at most (99th percentile 2.21 ps, median 15.9 ps below). The band is 5 ps: the measured 2.75 ps and room for the swapped cells' weaker drive. Every setup endpoint at SS must then keep 1.1's sign-off slack, +18.4 ps, plus the band, a floor of 23.4 ps in the stage's terms; an endpoint that had less at the start (six did) must keep what it had. Hold at FF keeps 3 ps, the routed repair's margin, or what it had. Swaps only slow the data paths and never touch the tree, so they take nothing from hold, except where a swapped register's own hold time grows.

Order. Each candidate is scored by the leakage that its swap saves at SS divided by the delay that it costs, both from the Liberty of the slow corner (eco/vt_table.py: the state-independent leakage, and the mean of ``cell_rise`` and ``cell_fall`` over the cell's arcs at the middle of each table). Swaps go in order of that score.

Rounds and checks. The stage times both corners in one session, with 1.1's extraction on all nets.

1. A bulk round swaps every candidate whose worst setup slack over its signal pins clears the floor by 200 ps. The timer is updated, and every endpoint below its floor has swaps reverted: first this round's swaps on its worst path, lowest score first, until their estimated delays cover twice its deficit; where the path holds none, every swap near the path (cells that load its nets, cells that drive its cells' other inputs, whose slew the timer carries to the output, and registers on the clock leaf of its start or end register); where there are none, earlier swaps on the path. This repeats until no endpoint is below its floor, then the same at FF for hold. A reverted cell is locked for the bulk round.
2. Two greedy rounds take the candidates left whose slack clears the floor by at least their own cost, in score order, one at a time: the cell is swapped, the timer updates, and the swap is kept only if the cell's own pins, the outputs of the cells that drive it and the outputs of the cells that it drives all keep the floor, or what they had where they had less. Each round ends with the same check and reverts as the bulk round, at SS and FF. The second round reaches cells that the first moved from SLVT to LVT.
3. A new slew or capacitance violator reverts its driver, and the stage stops with an error if any endpoint is below its floor, or if there are more slew or capacitance violators than at the start, before it writes the database.

The stage writes the list of swapped cells (build/coriander_leakage/swapped.tsv) and counts them by flavour and by unit in its log. Its run and figures are in runs/14_leakage_swap.rst.

Leakage is measured by ``make leakage-report`` (flow/scripts/leakage.tcl and checks/leakage.py): the leakage column of the timer's instance power report on each final layout and its extracted wires, at SS and at TT, with the timer's default switching activity, summed by flavour over the standard cells (cells without a signal pin, and the macros, whose power the specification gives apart, are left out). It fails where 1.2's leakage at SS exceeds half of 1.1's. ``make leakage-equivalence`` proves the 1.2 final netlist equal to 1.1's, register by register, with every mode's inputs free.

Spare cells and clock repair (release 1.3)
------------------------------------------

Release 1.3 is release 1.2 with groups of spare cells in free sites, so that a fault found later can be mended by a change of metal and vias alone, and with three registers moved to an ordinary clock leaf. The stage is eco/spare.tcl, on release 1.2's final database with its own extraction; its settings are in eco/spare.mk, and its files stand in build/coriander_spare. No cell of release 1.2 is moved or removed or changes master. The fill is removed while cells are added and put back at the end, the changed nets are routed incrementally, and the release's final stage and GDS merge write 1.3's final files.

Group. Each group holds one cell of each function below and one ``TIELOx1`` that holds every input of the group low. The functions are those that a typical metal fix needs, at the drive that this design's logic uses most (``flow/spare_plan.py usage`` on the 1.2 final DEF, 92,110 logic cells). A missing state bit takes the scan flop. The kit has no two-input mux, so a mux is made from the AO22 or OA22 with the inverter.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - use in the 1.2 logic
   * - inverter
     - ``INVx1``
     - 13,541 inverters, 9,462 of them ``INVx1``
   * - buffer
     - ``BUFx2``
     - 15,273 buffers, 7,113 of them ``BUFx2``
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 398 and 451, nearly all x1
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1,425 ``AND2x2``, 479 ``OR2x2``
   * - XOR2
     - ``XOR2x2``
     - 969 XOR and XNOR, 750 of them x2
   * - AO22, OA22
     - ``AO22x1``, ``OA22x2``
     - 833 and 1,763
   * - scan flop
     - ``SDFHx1``
     - 16,850 of 17,017 flops
   * - tie
     - ``TIELOx1``
     - 

A group takes 1.31 um2 of sites (4.86 um of row length) and leaks 0.127 uW at SS.

Distance. A spare is connected into a path by two new wires, from the net that it joins and back to the sink, each up to the distance from the group. ``flow/spare_plan.py wire`` gives the delay that such a detour adds at SS, from the cells' Liberty and the mean resistance and capacitance of M2 to M5 (30.5 ohm/um, 0.175 fF/um), the layers below the M6 straps that a fix would use. At 20 um it is 20 ps for a spare of drive x2 (``AND2x2`` 20.2 ps) and 28 to 35 ps for one of drive x1; at 35 um it is 37 ps and 54 ps. The plan first aimed at 20 um. The free sites rule that out. The west end of the centre, beside bank 0's macro column (x = 93 to 125 um), is 80 to 92% full, and the placement found no group within 20 um of its cells at the north edge (near x = 98 um), because no free stretch of 1.35 um for the scan flop, with its pins clear of the straps, lies close enough to the rest of a group. At 30 um the input buffers at the north edge of the centre (near x = 247 um) were still out of reach. The distance is therefore 35 um (``SPARE_DISTANCE_UM``), the least that the placement of release 1.2 allows, and every logic cell lies within it of a full group (33.5 um at most). At SS, 94% of the setup endpoints of release 1.2 have more than 50 ps of slack (1,040 are within 50 ps), so an x2 spare 35 um away fits into most paths, and a fix on a path within 50 ps of zero takes the nearest x2 cell or a group closer than the limit.

Placement. The regions are found from the macros in the database: the macros are split into groups wherever neighbours stand more than 50 um apart, which gives the west strip, bank 0's group, the centre, the group of bank 1 and the blacklist, and the east strip. eco/spare_sites.py lays a regular grid over the core, 13 columns by 3 rows (30.84 by 26.73 um, from the 31 um pitch), and places a group at each grid point in the free sites nearest to it. The sites must lie outside every macro's 1 um halo, outside a further 2 um band along each macro edge that faces a channel between two macros, where the macros' pins are reached, and 1 um inside the core's edge, where the ports' wires enter. Each cell must also keep a stretch of every signal pin clear of the M5 supply straps (1.35 um apart), so that a later via can reach it. Within a group every cell lies within 6 um of the group's centre. A grid point inside a macro moves to the nearest channel, and where a logic cell is still beyond the distance after the grid, a group is added at the nearest free sites that cover it. The stage placed 39 groups on the grid and 7 for cover, 46 in all (506 cells): 25 in the centre, 8 in the channels of bank 0, 10 in those of bank 1 and the blacklist, 1 in the west strip and 2 in the east strip (``make check-spares``).

Threshold voltage. The spares are LVT, the flavour of the flops and the clock tree. A spare cannot change flavour in a metal fix, so it is chosen for the paths it will join: an RVT spare is 8 to 10 ps slower in a 35 um detour at SS, and an SLVT one would leak ten times as much. The 506 LVT spares leak 5.8 uW at SS, so release 1.3's standard cells stay at 26% of release 1.1's leakage against the bound of 50%.

Ties and names. Every spare input, the flop's ``CLK``, ``SE``, ``SI`` and ``D`` included, is on the net of its group's tie cell, never on a rail. The outputs are left open. The spare flops are on no scan chain, so the chains stay as release 1.2 has them. Every spare is ``FIXED`` in the DEF and dont-touch in the database, so that no later repair or resize moves or removes it. A spare is named after its group's grid point and its function, ``spare_xXXX_yYYY_FUNCTION`` in whole micrometres (for example ``spare_x101_y012_nand2``), and its tie net ``spare_xXXX_yYYY_tielo``.

Clock repair. The disable-bit registers 0, 1 and 5 of bank 0 hung since release 1.1 on ``clknet_leaf_6_clk``, a leaf that otherwise clocks clock gates and therefore arrives about 130 ps before the ordinary leaves. Each moves to the leaf of its nearest register on a leaf that clocks registers only (``clknet_leaf_78_clk`` for bits 0 and 1, ``clknet_leaf_93_clk`` for bit 5). Launching later, their paths to bank 0's result registers lost up to 130 ps, and the worst fell to -52 ps at SS in the stage's timing. Setup repair cannot add a buffer where every cell of a path is a release cell that must keep its master, so the stage buffers the slowest cell of each moved register's worst path that drives a long net (4 fF or more) with a ``BUFx6f`` beside it, keeps each buffer that gains at least 1 ps and takes out the others, until the path keeps 23.4 ps (release 1.1's setup target and the guard band of release 1.2). Five buffers (``clockfix_0`` to ``clockfix_4``) were kept. Hold repair then pads only ends that miss 3 ps at FF; none did, since the moved registers capture later and their scan inputs kept 7 ps or more.

Checks. ``make check-spares`` (checks/spare_cells.py) reads the final DEF and chain file and fails on an incomplete or spread-out group, a spare input on anything but its group's tie net, a spare output that reaches another pin, a spare that is not ``FIXED`` or is on a chain, and a logic cell beyond the distance from a full group; ``tests/cases/spare_faults.sh`` plants eleven such faults. The own scan structure check takes the spare flops as flops that must stay off every chain. ``make spare-equivalence`` leaves the spares and their tie nets out of a copy of the 1.3 final netlist (flow/strip_spares.py, which stops if a spare connects to any other net) and proves the copy equal to the 1.2 final netlist, register by register. ``make routing-margin`` routes every signal net of the 1.2 and 1.3 final databases again in guides with the 10% reserve and counts the gcell edges over it.

Allocation disable by metal ECO (release 1.4)
---------------------------------------------

Release 1.4 adds ``CONTROL`` bit 14, allocation disable (doc/spec.rst, Allocation disable), to release 1.3 by a change of metal and vias alone: the new logic is built from 1.3's spare cells, and no cell is added, removed, moved or resized, fill included. The RTL patch (eco/metal/rtl.patch) applies after release 1.1's to copies of rtl/ and tb/ in build/coriander_metal, and the patched RTL is synthesized on its own with the release script. The stage is eco/metal.tcl on release 1.3's final database; its settings are in eco/metal.mk. The release's final stage and GDS merge then write 1.4's final files.

Edit list. eco/metal_edits.py derives the change from 1.3's final netlist and the 1.4 netlist (``make metal-edits``, build/coriander_metal/edits.txt). Both are simulated from one random state with registers, macros and ports paired by name, as for release 1.1. The register that only the new netlist has takes a spare flop, and its next state is rebuilt from the release nets that equal nets of the new netlist where its cone meets them. A release register whose next state changed gets one spare function inserted at the net of its cone that costs the fewest spare cells: each net of the cone is forced to 0 and to 1, and the net is taken where the forced values explain the new next state as a function of that net, the new register and at most one more release net. The functions are mapped onto the spare functions (one gate, or an AND2 after an AO22, with inverters where a complement is not a release net already), each on the nearest free spare. The flop is clocked from the leaf of the nearest register on an ordinary leaf of ``clk`` and spliced into the chain link nearest to it. The patched release netlist must then agree with the new one at every endpoint on four further seeds. The list names each used spare and, pin by pin, the net that the pin leaves and the net that it joins.

Gating points. The allocation request of each retire lane is decided by one register, ``trainer.gen_lane[k].stage3_alloc``, which both allocation and decay follow. Its input is gated with the inverted bit by an AND2, the cheapest point and the only one where a single gate per lane stops both. In release 1.3's final timing its setup slack at SS is +313 ps (lane 0) and +310 ps (lane 1), so a spare up to 35 um away (37 ps, Spare cells and clock repair) fits with room to spare. The lane 0 gate stands 5 um from its register; lane 1 takes the AND2 of the next group, 21 um away. Gating further up, at the snapshot's target valid bit, would apply the bit at lookup, not at retire, and further down every write request of the lane would need a gate. The read-back joins the data of ``core_rdata[14]`` before its inverter, with +195 ps at SS, through an AO22 20 um away that uses the complement of the ``CONTROL`` address decode, which the release netlist has. The register's next state is one AO22 over the load and hold terms that bit 13's register already uses and ``held_wdata[14]``, with the register's own value through the group's inverter.

Reach. The register stands beside the register port at the east end (x = 394 um) and the trainer at x = 205 um, so the register's output would run 190 um from an x1 flop. The edit list drives loads more than 100 um from a driver (``METAL_REACH_UM``) through a spare BUFx2 placed towards them, here the one at x = 296 um.

Routing. The stage lifts dont-touch from the used spares and their nets for the edit, checks that each pin is still on the net that the list names, moves it, and sets dont-touch again. Every net that gains or loses a pin, the tie nets and the clock leaf included, loses its wires and is routed again incrementally on M2 to M7, the layers of the release. The stage stops if any cell changed.

Checks. ``make metal-check-spares`` (checks/spare_cells.py with the edit list) fails where a used spare is not wired as the list says or an unused one is not as release 1.3 left it, and reports the full groups that are left. The own scan structure check takes the used flop back onto the chains. ``make metal-equivalence`` proves the 1.4 final netlist with the bit held at 0 equal to 1.3's in functional mode: both copies lose their unused spares, the used spare flop is taken out of the 1.4 copy and its output tied so that the bit reads 0, and ``scan_en`` and ``test_mode`` are held low, since the chains differ. ``make metal-touched-paths`` times every net that the list changed, before and after, at SS and FF.

Release 1.6 layout
------------------

Release 1.6 is laid out anew from the patched sources, like release 1.5, because the change of the write choice (doc/spec.rst, Write scheduling) reaches the scheduler of both banks and removes its 254 order registers. The patches eco/fix/rtl.patch and eco/fair/rtl.patch apply after release 1.1's and 1.4's patches to copies of rtl/ and tb/ in build/coriander_fair/src, and eco/fix/tb.patch and eco/fair/tb.patch bring the bench and the reference model to the release. flow/fix.mk runs three stages, each on the one before and each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - stage
     - script and settings
     - folder
   * - synthesis to the final database, as for release 1.0, with the pins of release 1.5
     - flow/scripts, flow/config.mk, flow/pins.tcl
     - build/coriander_fair/flow
   * - threshold-voltage swap, as for release 1.2 (Leakage recovery)
     - eco/vt_swap.tcl, eco/vt_swap.mk
     - build/coriander_fair/leakage
   * - spare cells, as for release 1.3 (Spare cells and clock repair), and the final stage and GDS merge
     - eco/spare.tcl, eco/spare.mk
     - build/coriander_fair

Every signal pin but the scan ports stands where release 1.5 has it. flow/pins.tcl holds them as place_pin commands, generated by flow/pin_file.py from 1.5's final DEF (``make pin-file``, with that release built at commit 8c795e3), and the floorplan sources it before the pin placer takes the scan ports, which follow the ends of their chains as in every release. ``make check-pins`` compares the final DEF with the file. The swap keeps the setup floor of release 1.2, 23.4 ps at SS in the stage's own timing. The spare stage moves no register. The stages of releases 1.1 and 1.4 (eco/eco.tcl, eco/metal.tcl) and their makefiles stay in the tree for those releases, which build at commit e167506, and release 1.5 builds at commit 8c795e3.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - 6_final.gds
     - the layout, streamed with the platform's layer map, with the cells as instances and the macros as empty black boxes
   * - 6_final.def, 6_final.v
     - the routed layout, and its netlist with scan and without taps, fillers and decaps
   * - 6_final.spef
     - extracted parasitics
   * - views/coriander.lef
     - the abstract: the outline, every signal pin on its layer, M1 to M7 blocked over the outline except a cut-out at each pin, M8 blocked where its supply straps run, and the M9 straps as the VDD and VSS pins
   * - views/coriander_MODE.sdc
     - the constraints of each mode (func, shift, capture, mbist) as the timer holds them, with the tree's reference pins
   * - views/coriander_CORNER.lib
     - a timing model for the slow, fast and typical corners
   * - scan_chains.txt
     - the chain order

Each timing model is written in a session with only its corner's libraries, from the functional constraints without their driving cells, which would otherwise add the drive of the clock port to every arc. Since release 1.2 each model carries the standard cells' leakage at its corner (``cell_leakage_power``), from the timer's power report in the same session: the total less the macros.
