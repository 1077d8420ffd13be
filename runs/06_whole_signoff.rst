First whole sign-off run
========================

The whole sign-off command was run on the routed layout of run 04 (commit d2a8a4d, with the pending list of e8cbb6b), in all four modes and at the slow, typical and fast corners. It took 38 minutes and ended in SIGNOFF FAIL with 23 checks passed.

::

   PASS  placement, size, grid, bench, design, macros, coverage, equiv, rtl, lvs, gatesim,
         parasitics, corners, mutants, drc, routing, power, ir, exceptions, clocks, constrained, goals
   FAIL  structure    fail unread_input: ren_pc_0[0], ren_pc_0[1], ren_pc_1[0], ren_pc_1[1]
   FAIL  crossings    fail unlisted/func: tap.reset_sync.synced (tck) to mbist.start_sync.stage (clk)
                      fail reset/rst_n: in mode mbist, rst_n to mbist.bist[11]: stage 1 of 2 ...
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
   OPEN  slack        output_setup/shift/{SS,TT,FF}: -3.17 ns, tap.tdo_falling to tdo (pending)
   FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for coriander

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, capture and BIST modes, SS
     - +12.4 ps
   * - hold slack, every mode, FF
     - +5.6 ps
   * - clock skew, latency, slew at TT
     - 37 ps, 301 ps, 40 ps
   * - placed cells, utilization
     - 87,747, 68.4%
   * - power at the workload, of which macros
     - 97.6 mW, 53.8 mW
   * - static IR drop (limit 2.4%)
     - 1.34% (9.4 mV)
   * - DRC, router violations, LVS
     - 0, 0, pass
   * - coverage, lines and branches
     - 99.3%, 98.7%
   * - mutants caught, all and control logic
     - 96.7%, 75%

Causes and fixes
----------------

The two low PC bits are never read, since load PCs are 4-byte aligned. They are now listed under ``[[allow]]`` with that reason.

The TAP's synchronized reset gates the BIST start bit ahead of its synchronizer into ``clk`` (the fix of the second review's TAP case), which made a crossing with no entry. It is now listed as a reset crossing.

In the ``mbist`` mode the constraints held the wrappers' BIST select by case analysis on its register's output. The crossing search then took that register, and the fanout of the core reset, for synchronizer stages, although the functional mode, with the same netlist and reset structure, passed. The ``mbist`` constraints now leave the select free, so both settings of every wrapper mux are timed at 1.1 GHz.

The limits give the scan ports no budget, so the delays that the constraints put on them matched no limit. The configuration now gives them the tester's share that the constraints use: 2 ns of the 10 ns shift period, and 20% of the core period in the other modes.

``scan_in[10]`` reaches logic with no port buffer. That is a fault of the scan stage, which buffers the ports before stitching. The ``tdo`` output in shift mode is the pending item of run 05.

These fixes were not run again as a whole in this run. The record check needs a run with ``--record``, which is made on the final layout.
