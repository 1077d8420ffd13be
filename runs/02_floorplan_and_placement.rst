Floorplan and placement of the 48-entry netlist
===============================================

The floorplan, power grid and placement scripts were run at full size on the synthesized netlist with the tracking buffer at 48 entries (69,391 cells, 16,999 flops). The core came out at 400.95 by 80.19 um, 63.0% utilized after taps, and 65.6% after placement and repair. The placed block holds 80,231 standard cells, 6,414 taps and end caps and 28 macros. The floorplan takes 2 s, the grid under 1 s and placement 30 s, on 4 threads.

Placed timing at the slow corner, with ideal clocks and the flow SDC, misses by 38 ps at 16 endpoints (TNS 158 ps):

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``rob_id_0[5]`` to ``trainer.gen_lane[0].stage1_valid``
     - -38
     - ten gates from the west port through a buffer tree of fanout 14 to the trainer in the centre, after the 500 ps port budget
   * - ``g_bank[0].bank.result_snap[100]`` to ``predict.value[63]``
     - -21
     - the 64-bit value plus stride add, built as a chain of full adders
   * - ``verify.read_select_1[37]`` to ``verify.write_diff_1[7]``
     - -12
     - buffer read by ID, compare and difference in one cycle

Global routing (M2 to M7) found no overflow. M4 and M6 carry 52% and 51% of their capacity, the vertical layers 19% to 34%. A trial detailed route of the placed block, with the clock still unbuffered and routed as a signal, finished with no violations.

Macro pin access
----------------

The first trial route left 784 violations after its last round. Of the 776 in its report, 772 lay within 1.2 um of a macro pin edge, and half of them involved VDD or VSS. They were M4 spacing, short and end-of-line faults between the access to the signal pins and the macros' own M4 supply bars, which start 0.048 um behind the pin edge. They gathered on the pin edges of two macro columns of bank 1, and moving bank 1 by 0.03 um moved them to two other columns. In both runs every bad edge had an M3 or M5 track crossing its 0.024 um pins, so that the router dropped its via onto the pin and the via reached the bars.

Moving the macro grid's M5 straps to keep 1 um from both long edges of each macro (they had stood 0.24 um from some pin edges) left 770. floorplan.tcl now also shifts each macro by up to 0.144 um, the common pitch of the M3 and M5 tracks, until no track of either layer passes within 4 nm of its pins, and each pair was widened by 0.144 um for this.

.. list-table::
   :header-rows: 1

   * - trial route
     - violations left
     - route time
   * - macros at the nominal positions, straps 1 um from the edges
     - 770
     - 136 s
   * - macros shifted onto the track phase
     - 0
     - 27 s

Channel width and density caps
------------------------------

Before the pin access fix, the pin channel width and the density cap over the macro groups were tried on the same netlist. The last column is the share of the die where the global router's demand exceeded what it expected detailed routing to fill, the best predictor of trouble that the global route gave, since none of the runs overflowed.

.. list-table::
   :header-rows: 1

   * - channel (um)
     - group cap
     - centre density
     - WNS (ps)
     - TNS (ps)
     - die over capacity
   * - 12.96
     - 40%
     - 0.75
     - -60
     - -1,439
     - 28.3%
   * - 8.10
     - 40%
     - 0.69
     - -33
     - -497
     - 22.7%
   * - 9.72
     - 50%
     - 0.69
     - -28
     - -54
     - 24.4%
   * - 9.72
     - 40%
     - 0.71
     - -24
     - -45
     - 24.5%
   * - 9.72
     - 35%
     - 0.72
     - -37
     - -207
     - 19.2%
   * - 9.72
     - 30%
     - 0.73
     - -21
     - -43
     - 20.0%
   * - 9.72
     - 20%
     - 0.76
     - -34
     - -163
     - 17.8%

Without caps, on the 64-entry netlist, global routing overflowed on 2,059 gcell edges, most of them at the east end of bank 0, where logic of the centre that had spilled into the group crossed the macro columns on M6. The wider channel only took room from the centre. Timing moved by up to 40 ps from one setting to the next with no trend, so the choice was made on routing and on the centre's density, which the clock tree and repair will raise by several points. The channel is 9.72 um and the cap 35%.

Port registers and scan ties
----------------------------

Holding every register within three gates of a port at that port, which also held the one-hot ID selects of ``lsu_id`` and ``rob_id`` at the south and west edges, raised the verification TNS from 0.7 to 4.2 ns on the 64-entry netlist, because the selects then drove the tracking buffer's read trees from the edge. Only registers wired to a port through buffers and inverters alone are held now (324 of them), and they end within 10 um of their ports.

Before the SI tie nets were marked dont_touch, electrical repair gave every SI pin its own tie cell, 17,236 cells of which the stitching would have removed all.

Not checked
-----------

The static IR estimate (1.10% on VDD, 1.47% on VSS at 111 mW) rests on an activity of 0.2, no clock tree and a typical-only macro model. The macros' data pins had no slew limit that repair applies, and 37 of them were between 320 and 626 ps after placement. A trial with a 320 ps limit on the whole design in the SDC repaired all of them at no cost in slack. Hold, the clock tree, scan stitching and the routed block were not looked at.
