Sign-off timing of the routed block
===================================

Sign-off's slack, electrical and clocks checks were run on the first routed layout, the one of run 04 before the RTL change of the prediction fields' reset. Slack and electrical reported after 15 minutes. The clocks check took 61 minutes in all, nearly all of it in one single-threaded audit of the port registers for each mode at SS.

::

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 312 ports meet logic with no buffer or pad between: lsu_id_0[1], lsu_id_0[3], ...
   FAIL  slack        81 of 84 items passed
           fail output_setup/shift/SS: -3.1892 ns (at least 0), tap.tdo_falling$_SDFF_NP0_/QN to tdo
   PASS  clocks       44 of 44 items passed
   figures: period_ns=0.909 setup_slack_ns=-3.1892 hold_slack_ns=0.007284

Everything else met at every mode and corner. The worst setup on ``clk`` was +4.9 ps at SS and the worst hold +7.3 ps at FF, the same in functional and shift mode. The clock skew was 31 ps, the skew at the port registers 15 ps, the latency 331 ps and the clock slew at TT 48 ps.

Port buffers
------------

Placement's repair had buffered only the ports whose nets broke a limit. The scan stage now puts a ``BUFx2`` on every other input and output (464 and 199), before the chains are stitched, and the scan ports keep the buffers that the stitching gives them. On the old netlist this left setup at -2.7 ps on two ends after detailed routing, which the routed repair closed.

tdo in shift
------------

In shift mode ``tck`` runs at 10 ns, ``tdo`` is launched on its falling edge, and the TAP budget of 8 ns leaves 2 ns from the next rising edge, so the path starts 3 ns after it is due. No layout can recover that. The miss stands in signoff/pending.

The final layout
----------------

A second run on the final layout of run 04 was stopped after its extraction, so that the whole sign-off run could start. On those parasitics the flow's own timer, with the flow constraints, reads setup at +10.2 ps at SS (``trainer.gen_lane[1].stage1_valid``) and hold at +5.6 ps at FF (a shift path into ``track_buffer.gen_entry[28].snap[22]``). A round of the routed repair on them found no miss and only padded 92 hold ends that lay under its 3 ps margin. That round was not applied, and the whole sign-off run reads the layout of run 04 unchanged.

The whole sign-off run on that layout passed placement, routing, DRC, LVS, the grid, IR drop, power and clocks. Slack missed only on ``tdo`` in shift, and electrical found one port without a buffer, ``scan_in[10]``. Its chain starts with the falling-edge ``tdo`` flop, and the repair, which is free to remove buffers that it did not insert, had taken out the buffer that the stitching put at that port. The scan ports' buffers are now dont_touch, and the final stage checks every port for a buffer or inverter. Inverters at ports pass sign-off's check too (``rob_id_0[1]`` and ``rst_n`` meet one), so the final stage allows them.

.. list-table::
   :header-rows: 1

   * - layout
     - ports without a buffer
     - router violations
     - hold buffers
     - SLVT cells
   * - run 04, cap 30%
     - 1 (``scan_in[10]``)
     - 0
     - 4.19%
     - 7.5%
   * - scan port buffers kept
     - 0
     - 0
     - 4.05%
     - 8.0%

Both meet setup and hold at SS and FF on the flow's extraction, with no overflow at global route.

Not checked
-----------

Sign-off's timing of the layout with the kept scan port buffers is left to the whole sign-off run that follows it.
