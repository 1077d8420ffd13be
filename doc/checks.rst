Coriander-VP own checks
=======================

Sign-off covers timing, layout, the testbench, equivalence and crossings. The checks below cover the targets that it does not measure: the scan chains in shift, known control outputs after reset, memory BIST through the TAP, the threshold voltage mix, the hold buffers and the scan structure. Each is a script in ``checks/`` with a make target of its own. A check prints one ``PASS`` or ``FAIL`` line for every rule, with its figure, and a closing line with the check's name and verdict, and it exits with 1 on any failure. A missing input, a missing tool, a missing report section or a line that cannot be read is a failure too, never a skip.

Inputs
------

The checks read the routed design. Before routing they are pointed at an earlier stitched netlist and DEF on the make command line, for example ``make checks FINAL_NETLIST=build/coriander/4_scan.v FINAL_DEF=build/coriander/4_scan.def``. The chain order file must be the one written with that netlist, since the clock tree stage writes it again. No check target has a flow file as a prerequisite, so a check never starts a layout stage.

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - contents
   * - ``FINAL_NETLIST``
     - ``build/coriander/6_final.v``
     - flat netlist with the scan chains stitched
   * - ``FINAL_DEF``
     - ``build/coriander/6_final.def``
     - DEF of the same layout
   * - ``SCAN_CHAINS``
     - ``build/coriander/scan_chains.txt``
     - chain order file, one line per flop: chain, position, instance, clock
   * - ``CHECK_DIR``
     - ``build/coriander/checks``
     - simulation folders, logs and the cell models

Netlists are simulated with models of the standard cells that ``checks/cell_models.py`` writes from the kit's Liberty at run time, and with empty models for the cells without signal pins (taps, fillers, decaps). The macros are simulated with ``macros/*.sv``. The RTL is simulated with the clock gate model in ``tb/cells/``. The simulator's command line and options come from ``tools/tools.mk``.

For release 1.1, ``make eco-checks`` runs the same checks on the ECO's netlist, DEF and chain order in build/coriander_eco, and the four-state reset check on the patched RTL. ``make eco-equivalence`` compares the ECO's final netlist with the patched RTL in the equivalence checker, with the settings of ``equivalence-final``. On the ECO's layout of commit f714c4f that check gave no answer: it found no relation between the registers without a named reset. Sign-off's equiv and rtl checks of the ECO's configuration passed on the same netlist (runs/13_signoff_1_1.rst).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - make target
     - what it runs
     - figure
     - pass rule
   * - ``check-scan-shift``
     - ``scan_shift.py``: simulation of the netlist in shift mode (``test_mode`` and ``scan_en`` at 1, ``clk``, ``reg_clk`` and ``tck`` as one 10 ns clock), a random pattern through all 24 chains at once for the longest chain plus 32 cycles, then every listed flop read back
     - per chain, the delay from ``scan_in`` to ``scan_out`` in cycles, its polarity, and the flops that read back right
     - every chain repeats its pattern with exactly the delay and polarity that the chain order file gives, and every flop holds the value that its position and the inversion of each ``QN`` before it give
   * - ``check-reset-x``
     - ``reset_x.py``, once on the RTL (``check-reset-x-rtl``) and once on the netlist (``check-reset-x-netlist``): 400 core cycles from the release of ``rst_n``, with one lookup and one register read, in four states from unknown registers and macros, and again from three random start states
     - control bits known, over 11 bits and 400 cycles a run
     - ``ren_ready``, ``prd_valid``, ``prd_tracked``, ``prd_use``, ``lsu_squash``, ``reg_ack`` and ``tdo`` are never unknown, every random start gives the same trace as every other run, and the lookup and the register read are answered
   * - ``check-mbist``
     - ``mbist_tap.py``: simulation of the netlist, IDCODE read, memory BIST started by ``MBIST_CTRL`` and polled through ``MBIST_STATUS``, then the whole status read
     - core cycles from the start's Update-DR to the first poll that sees done, and the macros that pass
     - IDCODE ``32'h1C0D_E001``, done within 2,000 core cycles, fail bit and all 28 macro flags 0
   * - ``check-cell-mix``
     - ``cell_mix.py``: the components of the DEF against the cell LEF
     - SLVT share of the cells, hold buffer share of the cell area
     - SLVT at most 28% of cells, hold buffers under 7% of cell area
   * - ``check-scan-structure``
     - ``scan_structure.py``: the chains traced through the netlist from ``scan_in`` to ``scan_out``, and compared with the chain order file
     - chains, flops a chain and their spread, clock-domain crossings
     - 24 chains from ``scan_in[k]`` to ``scan_out[k]``, every scan flop on one chain, lengths within 2%, a lockup latch at every crossing, no synchronizer first stage out of place, and the chain order file as traced

``make checks`` runs all five. With ``make -k checks`` every check runs even when one fails.

Two further checks hold the hand-off views, which ``make views`` builds from the final database into build/coriander/views, against the layout that they stand for. ``make check-views`` runs both.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - make target
     - what it runs
     - figure
     - pass rule
   * - ``check-abstract-lef``
     - ``abstract_lef.py``: the abstract (views/coriander.lef) against the final DEF, with the layer widths from the technology LEF
     - pins, supply straps and routed shapes compared
     - the outline equals the die, every pin of the DEF is a pin of the abstract with the same direction, layer and rectangles and none is extra, the M9 straps of VDD and VSS are the supply pins, and every routed wire, via and special wire on M1 to M8 and every cell outline lies inside an obstruction of its layer or a pin
   * - ``check-timing-model``
     - ``port_timing.tcl`` times the routed block flat at one corner (the final database, its SPEF, the corner's Liberty and the model constraints), and ``timing_model.py`` compares the corner's timing model with it
     - setup and hold at every input against its clock, clock to output at every output, rise and fall, largest difference
     - every figure of the model within 5 ps or 2% of the flat figure, whichever is larger, at SS (late), FF (early) and TT (both), and the model carries a positive ``cell_leakage_power`` (since release 1.2)

The timing model keeps the constraints' 5% derates in its setup and hold figures but not in its delay arcs, and the flat timing follows the same split. The level above must apply its own derate to the model's delay arcs. Constraints are compared at zero input slew, a point of the table, and output delays at the neighbours' load of 10 fF, which the table interpolates to within 1.4 ps. The setup figures of ``rst_n`` and ``reg_rst_n`` are not compared, because they are bounded by ``set_max_delay -ignore_clock_latency``, which no timing model carries. Neither are combinational arcs, the minimum period, pulse widths, pin capacitances or transition limits.

The integration notes (Coriander-VP integration) take their clock latency, scan chain and port slack tables from include files in doc/generated/, which ``make integration-tables`` writes from the hand-off layout's clock reports, its chain order file and a passing sign-off run on its DEF. One more check holds the notes to what the hand-off needs, and ``make check-views`` runs it with the two above.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - make target
     - what it runs
     - figure
     - pass rule
   * - ``check-integration-notes``
     - ``integration_notes.py``: the notes with their include files in place, sections found by their underlines
     - sections with their lines of text, include files, rows of the clock latency and chain tables
     - every include file is read as UTF-8, the 13 sections from Outline to Hand-off files are each there once and hold text beyond comments, and the clock latency table in Clocks and the chain table in Scan chains each have a row

Release 1.2 adds two checks of its own, which ``make signoff`` runs after the 1.2 sign-off run, and runs the five checks above on the 1.2 netlist, DEF and chain order in build/coriander_leakage (``make leakage-checks``, with the cell models of all three flavours).

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - make target
     - what it runs
     - figure
     - pass rule
   * - ``leakage-report``
     - ``flow/scripts/leakage.tcl`` writes the leakage column of the timer's instance power report on a final layout and its SPEF at one corner, for release 1.1 and 1.2 at SS and TT; ``checks/leakage.py`` sums it by flavour over the standard cells (cells without a signal pin and the macros left out)
     - standard-cell leakage by flavour and in all, before and after, at SS and TT
     - the same instances in both releases, every line read, and 1.2's standard-cell leakage at SS at most half of 1.1's
   * - ``leakage-equivalence``
     - the equivalence checker on the 1.1 and 1.2 final netlists, registers paired one to one, every input free
     - equivalent or not
     - equivalent; no answer or a time-out fails

tests/cases/leakage_faults.sh plants leakage above the bound, a line that does not parse, an empty table, a missing table and an instance that one release lacks, and tests/cases/swap_equivalence_faults.sh turns one NAND2 of the 1.2 netlist into an AND2; each is caught. tests/cases/timing_model_faults.sh also takes the leakage out of a model.

Release 1.3 adds two more, which ``make signoff`` runs after the 1.3 sign-off run, and runs the five checks above on the 1.3 netlist, DEF and chain order in build/coriander_spare (``make spare-checks``). There the scan structure check takes the spare flops (``spare_x*_flop``) as flops that must stay off every chain, rather than flops left out. The leakage report also compares release 1.3 with 1.1 under the same bound, with the spares and the clock repair's buffers as the instances that only 1.3 may hold.

.. list-table::
   :header-rows: 1

   * - target
     - method
     - figures
     - passes when
   * - ``check-spares``
     - ``checks/spare_cells.py`` reads the final DEF, its nets and the chain order file
     - groups, spares by function, flavour and region, logic cells and the farthest from a full group
     - every group holds one cell of each function and a tie cell within the spread (6 um) of its centre, every spare input is on its group's tie net and no supply, no spare output reaches another pin, every spare is ``FIXED`` and on no chain, and every logic cell lies within the distance (35 um) of a full group
   * - ``spare-equivalence``
     - ``flow/strip_spares.py`` leaves the spares and their tie nets out of a copy of the 1.3 final netlist, stopping if a spare connects to any other net; the equivalence checker compares the copy with the 1.2 final netlist, registers paired, every input free
     - equivalent or not
     - equivalent; no answer or a time-out fails

tests/cases/spare_faults.sh plants a gap (one group removed), a spare flop stitched into a chain (in the DEF and in the chain file), a group missing a function, spare inputs on another group's tie and on VSS, a spare output on a logic net, a spare not ``FIXED``, a misnamed spare, a garbled line and an empty and a missing chain file. tests/cases/spare_equivalence_faults.sh turns one NAND2 of the 1.3 netlist into an AND2 and wires a spare inverter's output to a logic net. tests/cases/scan_structure_faults.sh also names a chained flop as a spare. Each is caught.

Release 1.4, which builds at commit e167506 and is no longer part of the build, ran the five checks on the 1.4 netlist, DEF and chain order in build/coriander_metal (``make metal-checks``). The spare flops that the edit list used are registers there, so the scan structure check took the others as flops that must stay off every chain and the used ones back onto the chains. The spare cell check and the equivalence run had a form of their own, and the leakage report compared release 1.4 with 1.1 under the same bound.

.. list-table::
   :header-rows: 1

   * - target
     - method
     - figures
     - passes when
   * - ``metal-check-spares``
     - ``checks/spare_cells.py --edits`` reads the final DEF, the chain order file and the edit list of the metal ECO
     - used spares and pins moved, full groups left, the free functions of each partly used group, the farthest logic cell from a full group
     - every pin that the list moves is on the net that the list names, every other pin of a used spare and every pin of an unused one is as release 1.3 left it, a used spare is the function that its name gives, the used flop is on a chain and no unused spare is; the distance to a full group is reported, not judged
   * - ``metal-equivalence``
     - ``flow/strip_spares.py`` leaves the unused spares and their tie nets out of copies of the 1.3 and 1.4 final netlists, keeps the spares that the edit list uses, and takes the used spare flop out of the 1.4 copy with its output tied so that bit 14 reads 0; the equivalence checker compares the copies, registers paired, with ``scan_en`` and ``test_mode`` held at 0 and the chain outputs left out
     - equivalent or not
     - equivalent; no answer or a time-out fails

tests/cases/metal_spare_faults.sh plants a used AND2's input on another net, its output left open, a logic pin put back on its old net, an unused OR2's input moved off its tie, an unused NOR2 driving logic, the used flop taken off its chain, an unused flop put on one, a listed spare with no pin moved, a spare listed with the wrong function, an unreadable edit line and a missing edit list, and checks that the scan structure check fails when the used flop is not given back to the chains. tests/cases/metal_equivalence_faults.sh holds the register at 1 instead of 0, turns the AND2 that gates lane 0's allocation into an OR2, leaves the buffer's line out of the edit list and wires an unused inverter of a used group to a logic net. Each was caught, and ``make metal-check-faults`` ran both.

Release 1.6 is laid out anew (doc/layout.rst, Release 1.6 layout), and its checks run on its own folders. ``make fix-checks`` runs the five checks on the final netlist, DEF and chain order in build/coriander_fair, with the spare flops off every chain, the spare cell check and the pin check. The pin check (``make check-pins``, flow/pin_file.py) fails where a signal pin other than a scan port is missing from the final DEF, is not in flow/pins.tcl, or stands on another layer, position or size than the file gives, and where either file cannot be read. ``make fix-leakage-report`` compares the final layout with the flow's layout before the swap, spares counted as the instances that only the final layout holds, under the bound of half at SS. ``make fix-equivalence`` proves the flow's final netlist equal to the patched RTL (``equivalence-final``), the swapped netlist equal to the flow's (``leakage-equivalence``) and the final netlist without its spares equal to the swapped one (``spare-equivalence``). ``make check-faults`` plants its faults in the flow's final netlist for the netlist checks, whose models are the flow's libraries, in the final DEF for the cell mix and spare checks, in copies of the leakage tables (first checking that the unchanged tables pass, with the spares named as added), in the swapped and final netlists for the two equivalence runs, and in copies of the final DEF and the pin file for the pin check.

Counting rules
--------------

The cells of the cell mix are the standard cell instances of the DEF. Macros and the cells without signal pins (taps, fillers and decaps) are not counted, in number or in area. Hold buffers are the instances whose names start with ``hold``, the prefix that the router's hold repair gives every buffer it inserts (``hold1``, ``hold2`` and so on). A hold buffer that is renamed later is therefore not counted.

The scan structure check follows scan data through buffers and inverters, and a register's clock back through buffers, inverters and clock gates to ``clk``, ``reg_clk`` or ``tck``. A crossing is a pair of neighbouring flops on a chain with different clocks. It needs a latch between them that is transparent while its clock is low, on the clock of the launching flop (``DLLx1``). Synchronizer stages are found by name: the first stage of a synchronizer is ``<name>_sync.stage`` and its second stage ``<name>_sync.q``, with the same bit index, whatever cell kind synthesis appends to each name. A first stage may stand on a chain only directly in front of its own second stage, so that its output feeds no other flop and no chain ends on it. The flops without scan must all be the stages of the reset synchronizers.

In the shift simulation ``scan_in`` changes 1 ns after a falling edge and ``scan_out`` is read 1 ns before the rising edge. The expected delay and polarity of a chain come from a model of its flops in that order of events. A lockup latch adds no cycle, and a falling-edge flop adds one only at the head of a chain. Every scan flop inverts, because ``SDFH`` and ``SDFL`` have only ``QN``.

The MBIST figure is taken through the TAP, as a tester sees it. It includes the crossing of done into ``tck`` and up to one poll of five ``tck`` cycles (110 core cycles), so it lies above the run's own length.

The random start states draw every register and memory of ``coriander`` from a seed. The RTL's assertions are dropped in those runs, because a random start can leave the synchronized resets released before ``rst_n`` first falls, and the assertions would then judge a state that no reset has set.

Planted faults
--------------

Each check is seen to fail on planted faults by a script in ``tests/cases/``, which works on copies of the inputs and runs the check's make target on them. ``make check-faults`` runs them all, with the floorplan target check's own script. A script stops with ``missed`` and the check's output when a fault is not named.

.. list-table::
   :header-rows: 1

   * - script
     - planted faults, each expected as a ``FAIL`` line
   * - ``scan_shift_faults.sh``
     - a flop left out of one chain in the chain order file, an inverter put in front of the scan input of one flop, no chain order file
   * - ``reset_x_faults.sh``
     - ``prd_valid`` taken out of the core reset in a copy of the RTL (unknown from X, different between random starts), ``tdo`` left without a driver in the netlist
   * - ``mbist_faults.sh``
     - read data bit 4 stuck at 1 in every macro (all 28 fail), the same in the 64-word macros alone (macros 24 to 27 fail), no netlist
   * - ``cell_mix_faults.sh``
     - 12,000 LVT cells turned into SLVT, every buffer and inverter named as a hold buffer, a DEF without its COMPONENTS section
   * - ``scan_structure_faults.sh``
     - a lockup latch taken out, a chain that ends on a synchronizer first stage, a first stage followed by another flop, a scan input left open, two flops swapped in the chain order file
   * - ``abstract_lef_faults.sh``
     - a pin moved by 0.1 um, a pin left out, the M3 obstruction taken out, a VDD strap missing from the supply pin, a pin of the DEF turned by 90 degrees, a DEF cut off before its nets
   * - ``timing_model_faults.sh``
     - the setup constraint of ``lsu_valid[0]`` 20 ps short, the hold arc of ``reg_req`` taken out, the fast model handed over as the slow one, a model cut off halfway, no routed database to time
   * - ``integration_notes_faults.sh``
     - each of the 13 sections cut out in turn, a section left with its heading only, the chain table's include file deleted, the chain table with its header row only, the clock table's include file cut to its comment, an include file that is not text, no notes; the unchanged notes must pass
